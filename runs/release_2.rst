Release 1.1
===========

Release 1.1 was built and judged from a clean checkout of commit 87f9963 with an empty build folder.

``make signoff`` (rebuild-4) built release 1.0 from the RTL to GDS, ran its own checks, the whole sign-off run of
``signoff/aoa.toml`` and its views, and then built release 1.1 by the functional ECO, ran its own checks, the
equivalence proof, the whole sign-off run of ``signoff/aoa_1_1.toml`` and its views, in 48 minutes on 8 threads. Release
1.0's routed DEF came out as release-1's, sha256 9f47717e4f380ffecf0cec15fd9ed4e387b5eb84dfd1434acf66fdb6ea7eaa67,
and both configurations passed::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       5 of 5 items passed, 216 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aoa_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The functional ECO's change report::

    cells added                        1162
    cells resized                      0
    cells removed                      3752
    nets rerouted                      1308
    nets no longer wired               25
    released cells kept without load   93
    released fillers removed           3752
    fillers added                      525
    router markers, wiring faults      0, 0 (the stage stops on any)
    antenna violations                 0

    corner   check     before_ps   after_ps
    ss       setup          26.3       22.3
    ss       hold           27.2       26.8
    ff       setup         287.0      286.4
    ff       hold           13.2       13.2

The whole sign-off run of ``signoff/aoa_1_1.toml`` with the release bars (release-2) then ran in the same checkout on
the same build::

    PASS  slack        36 of 36 items passed, 208 s
    PASS  frozen       5 of 5 items passed, 245 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=8727.3 ... power_mw=54.778 period_ns=1 setup_slack_ns=0.030249 hold_slack_ns=0.012878
    SIGNOFF PASS aoa_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report lists nothing as not run, and signoff/pending does not exist. ``[frozen]`` figures: 637 cells added, 0
moved, 0 removed and 0 resized, and 1,329 nets rerouted, within the goals of 700 and 1,500. The change report of the
stage counts 1,162 cells added and 3,752 removed because it counts fillers too, 525 placed in the gaps beside new
cells and 3,752 released ones taken out under them. It counts 1,308 nets whose wiring the stage changed, against
sign-off's 1,329 from the two DEFs, and its slack is the layout tool's own. Both modes, by OpenSTA on the routed netlists (``mode_slack.txt``, ps)::

    build/flow slack func ss setup 28.4 hold 27.3
    build/flow slack func ff setup 293.5 hold 13.2
    build/flow slack shift ss setup 807.2 hold 38.2
    build/flow slack shift ff setup 908.6 hold 13.5
    build/eco/flow slack func ss setup 22.4 hold 26.6
    build/eco/flow slack func ff setup 293.7 hold 13.2
    build/eco/flow slack shift ss setup 698.1 hold 26.6
    build/eco/flow slack shift ff setup 860.9 hold 13.4

The margins below release 1.0's (setup +30.2 against +31.9 ps at SS, hold +12.9 against +13.1 ps at FF) and the
rise of skew have their causes in `the functional ECO's record <functional_eco_1.rst>`_.

The views of release 1.1 record their source and judging run, and agree with flat timing::

    source commit 87f996306f5b1c6fcb3c6b8f239ada17763ed9e3
    sha256 7576216cd7e2d2ba4cc97bc1c548083f3fa75283f74177aefe22b830b2b54da6 build/eco/flow/final.def
    sign-off run build/signoff/aoa_1_1, verdict PASS
    ss: largest output max difference +1.05 ps at rpt_data[47] fall max (model 546.33 ps, flat 545.28 ps)
    ss: 1129 flat and 1129 model figures on 283 ports, 0 failures at a limit of 5 ps
    ff: largest output max difference +0.56 ps at rpt_data[56] fall max (model 278.50 ps, flat 277.94 ps)
    ff: 1129 flat and 1129 model figures on 283 ports, 0 failures at a limit of 5 ps

Every own check passed on release 1.1's layout in the same run: the three rules (0 faults each), the layout check
with 24 chains of one clock domain each, the longest 600, the scan shift through all 24 chains, the clock figures
with the SRAM offsets at 97.3 to 113.2 ps at SS and 48.3 to 53.3 ps at FF, the four-state reset run, the random
starts, their fault runs, and the equivalence proof of the changed layout with the patched RTL.

A whole run with ``--record`` in the same checkout (SIGNOFF PASS, the record itself not applicable while recording)
wrote release 1.1's figures to ``runs/signoff.csv``, in place of those of eco-7.

Not run: a further DRC draw on release 1.1's layout (each run reads 60 of the 300 windows), and mutant draws at
seeds other than the default on the patched copy.
