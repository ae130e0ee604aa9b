Release 1.6 sign-off
====================

Release 1.6 is commit f287361, the layout of run tall-9 (DEF sha256 78817a4e...). The runs below applied the release
bars to it, rebuilt it and release 1.5 from clean checkouts of their commits, and drew sign-off's DRC windows.

Release bars (release-7)
------------------------

``signoff run signoff/aoa_1_6.toml --release`` on main's build of tall-9's layout, with the locked copy beside the
checkout, gave the figures that signoff-14 recorded, to the last digit, and left nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aoa_1_6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rebuilds
--------

``make release RELEASE=1.6`` checked f287361 out into its own empty build folder and ran its ``make signoff`` there
(rebuild-16, 47 min 33 s on 8 threads, beside release-7 and the DRC draws). The flow came out at the released DEF,
every own check and its fault run passed, the sign-off command's record check held its figures to signoff-14's, and
the views were built::

    SIGNOFF PASS aoa_1_6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    build/flow/final.def is the released layout, sha256 78817a4ea1bbfd2b274af164b1073fc2631cc0dbb2a35fc1d5c67d8eb2b25e88
    release 1.6 rebuilt from f28736106582ea0aaebf3dad840cbe7baed06245 in build/release-1.6

The lock is N/A in that folder, which has no locked copy beside it; release-7 ran it.

``make release RELEASE=1.5`` checked 70b69bb out into its own empty build folder and ran its ``make signoff`` there
(rebuild-15, 40 min 28 s on 8 threads, beside the tall runs). The first chip's layout came out as released, and its
configuration gave SIGNOFF PASS::

    SIGNOFF PASS aoa_1_5: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    build/flow/final.def is the released layout, sha256 8f94c01c8558ee8f531a6e4cad4d2db7b4b152b5ba3fa4ab40d6cb9e9bc757ca
    release 1.5 rebuilt from 70b69bb24d3eba77b3b7fda92b918f670f4eed6d in build/release-1.5

DRC draws (draws-3)
-------------------

signoff-14 and seeded draws 2 to 21 (``make drc-draws``, three side by side on four cores each, 10 to 17 minutes a
draw beside the rebuilds) were all clean: no draw found a violation of a rule that stock blocks keep. ``make
drc-windows`` counts the windows they read:

.. code-block:: text

   signoff                60    60           60
   seed-2                 60    41          101
   seed-5                 60    15          166
   seed-10                60     5          204
   seed-15                60     3          217
   seed-19                60     0          224
   seed-21                60     1          227
   227 of 300 windows read, 73 not read

The last draws found one to three new windows each. The script also maps each read window onto a 15 by 20 grid of the
die and lists the grid cells that hold none: 82 cells, which is more than the 73 unread windows because the script's
grid of 9.49 by 9.91 um does not fall exactly on sign-off's windows of the tall die, so a few cells hold two read
windows and others none. Of the 82 cells, 67 lie over the SRAM columns, where the SRAMs are black boxes, and 15 over
standard-cell rows, in the south band, at the north edge and in the middle:

(9, 0) (1, 1) (9, 1) (11, 6) (3, 8) (12, 8) (12, 17) (10, 18) (11, 18) (3, 19) (6, 19) (7, 19) (9, 19) (10, 19) (11, 19)

given as (column, row) from the south-west corner. No draw read them, so they are not checked.

Continuous integration (ci-6)
-----------------------------

.ci/run on a clean clone of 012368c, with the locked copy beside it and an empty ``HOME``, passed in 18 min 46 s
beside the DRC draws: sign-off's source checks on release 1.6's patched copy (lock, design, bench, coverage,
mutants), the flow to a placed design with scan, its equivalence with the RTL, the early sign-off run on the placed
DEF, the layout check, the rest of the flow for the checks seen failing, the final layout check and the pictures. It
left the clone clean. Later commits change only documents, records and ``tools/README.rst``.

Views (views-3)
---------------

``make views`` on tall-9's layout wrote the LEF at 142.29 x 198.236 um with its pins on the south and north edges,
``ring_clk`` on M7, and the M7 obstructions open on all 556 reserved tracks with one pin hole, at ``ring_clk``. The
Liberty views of SS and FF agree with flat timing within 0.98 ps and 0.54 ps at every port, and the record names the
commit and signoff-14's verdict::

    source commit 012368c9ddb319101f8048389ea08e994ee57ea8
    sign-off run build/signoff/aoa_1_6, verdict PASS

``signoff lock`` passes on main, with none of the nine locked files changed.
