Testbench after release 1.1: rest_follow at both depths
=======================================================

Commit 466e9cb changes only the testbench's ``rest_follow`` section and the
test plan. At ``REISSUE_DEPTH`` 2 the section had ended as not reached,
because the cut fell before the job's first transfer and the stalled ports
kept the cut job from ending, so the drop and the owed post met a running job.
Its two steps now take their timing from the ports and reach a rest job that
waits for its state read at depths 2 and 5. Both steps fail on the sequencer
of ca6f298 at both depths, in the four-state simulator and in Verilator, and
pass on the RTL frozen at 267b250 (doc/test_plan.rst, Rest job follow bit at
depth 2).

Run bench_rest_follow is ``signoff run signoff/rdc.toml -j 14 --only
lock,design,bench,coverage,gatesim,mutants --out build/so-tb`` at commit
c46eaa3 (the testbench of 466e9cb on the documents of f7f213e), on the build
of record_1_1b, after the release run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  bench        16 of 16 items passed, 1140 s
           note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1156 s
   PASS  mutants      2 of 2 items passed, 1567 s
   PASS  gatesim      24 of 24 items passed, 2309 s
   SIGNOFF PARTIAL rdc (not signed off): 6 passed; not run: size, equiv, ...

Every bench figure equals the recorded one. Coverage is 99.65% of lines and
98.68% of branches, and the mutants are 29 of 30 and 19 of 20 caught with the
same two survivors, as in release_1_1. The other checks of the command were
not run on this commit, since they read no testbench file, and no release
run was made on it. The sign-off bench check runs at depth 5 only, and the
depth-2 runs were made in scratch copies with the parameter and the model's
constant set to 2.
