Release runs of release 1.1 on route_16
=======================================

``make release`` runs ``signoff run --release`` on both steppings over the
build of run signoff_10 (commit b1c1793), and judges the figures against
runs/signoff.csv, which signoff_10 wrote.

A0 gave SIGNOFF PASS at the release bars in 37 minutes, beside the fault
check of A1 and the A1 own checks of signoff_10::

    PASS  slack        45 of 45 items passed, 692 s
    PASS  gatesim      24 of 24 items passed, 1724 s
    PASS  rtl          7 of 7 items passed, 1897 s
    PASS  drc          3 of 3 items passed, 2188 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=93.611 setup_slack_ns=0.5799 hold_slack_ns=0.10759
    SIGNOFF PASS ifmux: 30 passed; not applicable: frozen, rebuilt, levels, faults

Two earlier starts of it beside the A1 sign-off of signoff_10 were stopped
when the machine's memory filled (runs/signoff_10.rst).

A1 then ran alone and gave SIGNOFF PASS at the release bars with all 32
checks, among them the RTL reader and the simulation models that had run past
their time limits in signoff_10, and the fault check::

    PASS  frozen       9 of 9 items passed, 402 s
    PASS  gatesim      24 of 24 items passed, 1536 s
    PASS  rtl          7 of 7 items passed, 1930 s
    PASS  drc          3 of 3 items passed, 2219 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 1840 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=93.624 setup_slack_ns=0.5799 hold_slack_ns=0.10742
    SIGNOFF PASS ifmux_a1: 32 passed; not applicable: rebuilt, levels

Both steppings of release 1.1 thus pass at the release bars, with their
figures matching runs/signoff.csv.
