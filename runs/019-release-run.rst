019: the release run of releases 1.0, 1.1 and 1.2
==================================================

The release run is ``make signoff`` from a clean checkout whose build
folder starts empty: it builds release 1.0's flow and timing ECO, release
1.1's functional ECO on that, release 1.2's flow and three timing rounds in
its patched copy, and runs the sign-off and every own check on the three
layouts. Release 1.2 is signed off once this run reads ``SIGNOFF PASS`` for
the three configurations and every own check passes, and ``signoff run
signoff/fse_hash.toml --release`` passes on its build. Where one session
cannot hold it, the next invocation of ``make signoff``, from a new checkout
with the same build folder, continues from the stages already built, found
by the content of their inputs.

First invocation
----------------

A clean clone of commit b6d9889, with ``build`` a link to an empty folder,
``SIGNOFF_ARGS=--record make signoff`` from 23:35:30 UTC on 26 December, on
12 threads (``FLOW_THREADS``), with release 1.0's and release 1.2's flows
side by side from the start as ``scripts/signoff.sh`` runs them. Commit
b6d9889 differs from the inputs of run 018 (48dbd3e) only in documents, run
records, committed views and figures, and ``scripts/signoff.sh``, which now
keeps each invocation's record and lists the stages that it built; no
stage reads any of them.

Stages (end of each log, UTC, and the tool's elapsed time, from the step
record's ``stages.txt`` or, while the run goes on, from the logs):

To be filled from the run.
