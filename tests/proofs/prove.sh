#!/usr/bin/env bash
# Mutant proofs
set -euo pipefail
name=$1
file=${2:-$1}
task=${3:-prove}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${PROOF_DIR:-$root/build/proofs}/$name

# Copy the proof, with rtl/ and tb/ named from the checkout
rm -rf "$work"
mkdir -p "$work"
cp "$here/$name"/*.sby "$here/$name"/*.sv "$work"/
sed -i "s|\.\./\.\./\.\./|$root/|" "$work"/*.sby

# Make each mutated unit from its RTL file, and each looser miter from the
# miter, by its patch
cd "$here/$name"
for patch in $(find . -name '*.patch'); do
  source=$(sed -n '1s/^--- //p' "$patch")
  case $source in
    rtl/*) source=$root/$source ;;
  esac
  mkdir -p "$work/$(dirname "$patch")"
  patch --quiet --output="$work/${patch%.patch}.sv" "$source" "$patch"
done

# Prove, or cover with the cover task; a _loose file must fail
echo "proof: $file, task $task, in $work"
cd "$work"
sby -f "$file.sby" "$task"
