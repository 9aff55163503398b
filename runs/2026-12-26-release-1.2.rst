Release 1.2: the release sign-off of commit 6807396
===================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in the working build at commit
6807396 from 01:50 to 03:40 UTC on 2026-12-26, beside a CI run of the same
commit for its first 25 minutes. The build held the layouts that the
``--record`` run of commit 5df0089 had signed off, since no input of any
stage changed in between; a clean clone of commit a0f67d3 (the first CI
run) had built the same ``eco_final.def`` and ``eco_final.v`` byte for
byte.

The run ended SIGNOFF PASS on ``signoff/grazer_eco2.toml``: 32 checks
passed, antenna and levels not applicable. ``record`` compared the 20
figures with those of the ``--record`` run in ``runs/signoff.csv`` and found
every one within its bound. ``make eco2-own-checks`` passed every own check
again (status 0), and the hand-off in ``build/handoff`` has the same
checksums as the ``--record`` run's (``runs/excerpts/handoff-release-1.2.sha256``).
The verdict lines are in ``runs/excerpts/signoff-release-1.2.txt``.

The figures equal those of the ``--record`` run (``runs/2026-12-25-reset-eco.rst``,
Sign-off): setup +13.2 ps at SS in ``func_aged``, hold +5.5 ps at FF, static
IR drop 2.20% (13.8 mV), 117.92 mW, 4 cells added, 1 removed, 14 nets
rerouted.

Not run here: a clean-clone release run; its place is taken by the byte
comparison above, which covers the layout but not the sign-off reports.
