bench_build
===========

The system bench's build time, and the change to the bench that cut it
(commit 9d76ebd).

Cause
-----

The simulator inlines every task into the process that calls it.
All of the bench's tests ran in one ``initial`` process, so the tests, their
steps and the AXI tasks that every step calls came out as one coroutine of
217,238 lines of C++ in one generated file of 15.3 MB.
A coroutine is never split across files, so the C++ compiler takes that
file on one core while the others wait, and its time grows faster than the
function's size.
Each sign-off level builds the bench three times (bench, coverage, mutants),
the project's enable checks and power check once more each.

The CI run of commit c5cb012 did not finish within its three hours: its
sign-off of the bench, coverage and mutants at 904 ps ended 4,491 s in, the
bench at 813.8 ps took 1,665 s, and the run was stopped while it built the
bench with the enable checks.

Change
------

Twenty-four tasks without arguments now run in a process each: the four
runs ``idle``, ``axi``, ``resets`` and ``clipped``, the held-set checks, and
the register, sweep and firmware steps of those runs.
A caller raises the task's request and waits until the process lowers it on
return (macros ``SEPARATE_TASK`` and ``CALL_SEPARATE`` in tb/focsani_tb.sv).
Each such process becomes a function of its own.
The tasks with arguments are still inlined.

Results
-------

Built with the sign-off command's simulator settings (``--output-groups 4
--output-split-cfuncs 1000``, ``-O1``), on this machine with other builds
running:

=======================================  ==================  ==================  ==================
Figure                                   Release 4.0's       Before (c5cb012)    After (9d76ebd)
                                         bench (7711c56)
=======================================  ==================  ==================  ==================
Largest generated file                   14.3 MB             15.3 MB             1.7 MB
Largest function                         177,792 lines       217,238 lines       22,989 lines
Compile of the largest file, -O1         1,388 s             2,131 s             300 s (98,194
                                                                                 lines, an early
                                                                                 form)
Whole build, four jobs, -O1              not run             not run             155 s
``make bench``, build and 12 runs        not run             not run             386 s
``make enable-check``, build and runs    not run             not run             383 s
=======================================  ==================  ==================  ==================

The 300 s compile is that of an early form of the change, with only the
four runs apart; its largest function was the ``axi`` run's, and the final
form splits that run's steps too.
``make bench`` and ``make enable-check`` ran together, each with four jobs,
at the simulator's default optimization.

The 12 runs of the sign-off command's bench, with its command lines, printed
the same lines with the new bench as with the old one, figures and cycle
counts included; only the source line of ``$finish`` and the simulator's
speed and time lines differ.
The sign-off command's bench, coverage and mutants at 904 ps then ended 877
s into its run, and its bench at 813.8 ps took 176 s, in a CI run from a
clean clone of 9d76ebd (release_4_1).

Not run
-------

- The build of release 4.0's bench as a whole, and of the old bench with
  ``make bench``: the one file's compile shows the cause.
- A change that keeps tasks with arguments apart too: the largest function
  left is about 23,000 lines, and the build is no longer dominated by one
  file.
