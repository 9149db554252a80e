# Output port turned into an inner wire
BEGIN { header = 1 }
header {
  gsub("[ ]*" port "[ ]*,", "")
  gsub(",[ ]*" port "[ ]*\\)", ")")
  if ($0 ~ /^[ ]*$/) next
  if ($0 ~ /;/) header = 0
  print
  next
}
$0 ~ "^[ ]*output .*[ ]" port ";" { sub("output", "wire") }
{ print }
