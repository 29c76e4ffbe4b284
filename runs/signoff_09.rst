Release runs of release 1.1 with the clock gates
================================================

``make release`` runs ``signoff run --release`` on ``signoff/ifmux.toml`` and
then on ``signoff/ifmux_a1.toml``. Both commands were run in the checkout of
run signoff_08 (A0 built from commit b027a0e, A1 made again from commit
73d436b, which changes only the A1 script), over the build folder that
signoff_08 filled. The layouts judged are A0 of route_15 and its A1. The
release bars allow nothing open, and the record check compares each run's
figures with runs/signoff.csv, where signoff_08 recorded them.

A first A0 run was stopped by the machine's memory limit when it ran beside
A1's sign-off and a CI run; the run below was made again with less beside it.

A0 (``build/release``), 43 minutes::

    PASS  slack        45 of 45 items passed, 881 s
    PASS  power        4 of 4 items passed, 1572 s
    PASS  mutants      2 of 2 items passed, 1600 s
    PASS  rtl          7 of 7 items passed, 1884 s
    PASS  drc          3 of 3 items passed, 2567 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ifmux: 30 passed; not applicable: frozen, rebuilt, levels, faults

A1 (``build/release-a1``) was started after A1's sign-off and had not ended
when this record was written; its verdict is not part of this record.
