Release 1.5 sign-off
====================

Release 1.5 is commit 70b69bb, the layout of run speed-9 (DEF sha256 8f94c01c...). The runs below rebuilt it from a
clean checkout, applied the release bars, drew sign-off's DRC windows and rebuilt release 1.4 beside it.

Rebuilds
--------

``make release RELEASE=1.5`` checked 70b69bb out into its own empty build folder and ran its ``make signoff`` there
(rebuild-13, 34 min 38 s on 8 threads, beside other runs). The flow came out at the released DEF, every own check
and its fault run passed, the sign-off command gave the figures of signoff-13 to the last digit, and the views were
built with the record of that run::

    SIGNOFF PASS aoa_1_5: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    build/flow/final.def is the released layout, sha256 8f94c01c8558ee8f531a6e4cad4d2db7b4b152b5ba3fa4ab40d6cb9e9bc757ca
    release 1.5 rebuilt from 70b69bb24d3eba77b3b7fda92b918f670f4eed6d in build/release-1.5

The lock is N/A in that folder, which has no locked copy beside it; the release bars below ran it.

``make release RELEASE=1.4`` rebuilt release 1.4 from cab5357 in the same way (rebuild-14, 42 min 9 s): release 1.3's
DEF came out as released (88d86f77...), the metal-only change gave release 1.4's (828a4234...), and its configuration
gave SIGNOFF PASS, 29 passed.

DRC draws (draws-2)
-------------------

Sign-off's DRC reads 60 of the die's 300 windows a run. signoff-13 and seeded draws 2 to 21 (``make drc-draws``, two
or three side by side on three or four cores each) were all clean, and ``make drc-windows`` counts the windows they
read:

.. list-table::
   :header-rows: 1

   * - draw
     - new windows
     - read so far
   * - signoff-13
     - 60
     - 60
   * - seed 2
     - 41
     - 101
   * - seed 3
     - 34
     - 135
   * - seed 4
     - 18
     - 153
   * - seed 5
     - 17
     - 170
   * - seed 6
     - 12
     - 182
   * - seed 7
     - 2
     - 184
   * - seed 8
     - 4
     - 188
   * - seed 9
     - 7
     - 195
   * - seed 10
     - 5
     - 200
   * - seed 11
     - 1
     - 201
   * - seed 12
     - 2
     - 203
   * - seed 13
     - 2
     - 205
   * - seed 14
     - 2
     - 207
   * - seed 15
     - 1
     - 208
   * - seed 16
     - 2
     - 210
   * - seed 17
     - 0
     - 210
   * - seed 18
     - 2
     - 212
   * - seed 19
     - 1
     - 213
   * - seed 20
     - 0
     - 213
   * - seed 21
     - 1
     - 214

214 of the 300 windows were read, against the aim of 240. The draws come back to the same windows far more often than
an even draw would: from seed 7 on each found two new windows at most, where an even draw would find about 20. Of the
86 left, 69 lie over the SRAM strip (rows 11 to 14, from y = 104.3 um), where the SRAMs have no layout, 7 along its
edge (row 10) and 10 among the rows of logic. The first draws of seeds 16 to 18 stopped when the disk filled, and
were run again. The windows that no draw read, by column and row of 9.91 x 9.49 um from the die's origin:

::

    (9, 0)          89.2-99.1        0.0-9.5
    (19, 0)       188.3-198.2        0.0-9.5
    (0, 1)            0.0-9.9       9.5-19.0
    (9, 1)          89.2-99.1       9.5-19.0
    (7, 5)          69.4-79.3      47.4-56.9
    (18, 7)       178.4-188.3      66.4-75.9
    (19, 7)       188.3-198.2      66.4-75.9
    (18, 8)       178.4-188.3      75.9-85.4
    (19, 8)       188.3-198.2      75.9-85.4
    (18, 9)       178.4-188.3      85.4-94.9
    (0, 10)           0.0-9.9     94.9-104.3
    (1, 10)          9.9-19.8     94.9-104.3
    (4, 10)         39.6-49.6     94.9-104.3
    (5, 10)         49.6-59.5     94.9-104.3
    (8, 10)         79.3-89.2     94.9-104.3
    (15, 10)      148.7-158.6     94.9-104.3
    (19, 10)      188.3-198.2     94.9-104.3
    (0, 11)           0.0-9.9    104.3-113.8
    (1, 11)          9.9-19.8    104.3-113.8
    (2, 11)         19.8-29.7    104.3-113.8
    (3, 11)         29.7-39.6    104.3-113.8
    (4, 11)         39.6-49.6    104.3-113.8
    (5, 11)         49.6-59.5    104.3-113.8
    (6, 11)         59.5-69.4    104.3-113.8
    (7, 11)         69.4-79.3    104.3-113.8
    (8, 11)         79.3-89.2    104.3-113.8
    (9, 11)         89.2-99.1    104.3-113.8
    (10, 11)       99.1-109.0    104.3-113.8
    (11, 11)      109.0-118.9    104.3-113.8
    (12, 11)      118.9-128.9    104.3-113.8
    (13, 11)      128.9-138.8    104.3-113.8
    (14, 11)      138.8-148.7    104.3-113.8
    (15, 11)      148.7-158.6    104.3-113.8
    (16, 11)      158.6-168.5    104.3-113.8
    (17, 11)      168.5-178.4    104.3-113.8
    (18, 11)      178.4-188.3    104.3-113.8
    (19, 11)      188.3-198.2    104.3-113.8
    (0, 12)           0.0-9.9    113.8-123.3
    (2, 12)         19.8-29.7    113.8-123.3
    (4, 12)         39.6-49.6    113.8-123.3
    (5, 12)         49.6-59.5    113.8-123.3
    (6, 12)         59.5-69.4    113.8-123.3
    (8, 12)         79.3-89.2    113.8-123.3
    (10, 12)       99.1-109.0    113.8-123.3
    (12, 12)      118.9-128.9    113.8-123.3
    (13, 12)      128.9-138.8    113.8-123.3
    (14, 12)      138.8-148.7    113.8-123.3
    (15, 12)      148.7-158.6    113.8-123.3
    (16, 12)      158.6-168.5    113.8-123.3
    (17, 12)      168.5-178.4    113.8-123.3
    (18, 12)      178.4-188.3    113.8-123.3
    (19, 12)      188.3-198.2    113.8-123.3
    (0, 13)           0.0-9.9    123.3-132.8
    (1, 13)          9.9-19.8    123.3-132.8
    (2, 13)         19.8-29.7    123.3-132.8
    (5, 13)         49.6-59.5    123.3-132.8
    (6, 13)         59.5-69.4    123.3-132.8
    (7, 13)         69.4-79.3    123.3-132.8
    (8, 13)         79.3-89.2    123.3-132.8
    (9, 13)         89.2-99.1    123.3-132.8
    (10, 13)       99.1-109.0    123.3-132.8
    (11, 13)      109.0-118.9    123.3-132.8
    (13, 13)      128.9-138.8    123.3-132.8
    (14, 13)      138.8-148.7    123.3-132.8
    (15, 13)      148.7-158.6    123.3-132.8
    (16, 13)      158.6-168.5    123.3-132.8
    (17, 13)      168.5-178.4    123.3-132.8
    (18, 13)      178.4-188.3    123.3-132.8
    (19, 13)      188.3-198.2    123.3-132.8
    (0, 14)           0.0-9.9    132.8-142.3
    (1, 14)          9.9-19.8    132.8-142.3
    (2, 14)         19.8-29.7    132.8-142.3
    (3, 14)         29.7-39.6    132.8-142.3
    (5, 14)         49.6-59.5    132.8-142.3
    (6, 14)         59.5-69.4    132.8-142.3
    (7, 14)         69.4-79.3    132.8-142.3
    (8, 14)         79.3-89.2    132.8-142.3
    (9, 14)         89.2-99.1    132.8-142.3
    (10, 14)       99.1-109.0    132.8-142.3
    (11, 14)      109.0-118.9    132.8-142.3
    (13, 14)      128.9-138.8    132.8-142.3
    (14, 14)      138.8-148.7    132.8-142.3
    (15, 14)      148.7-158.6    132.8-142.3
    (17, 14)      168.5-178.4    132.8-142.3
    (18, 14)      178.4-188.3    132.8-142.3
    (19, 14)      188.3-198.2    132.8-142.3

Release bars (release-6)
------------------------

``signoff run signoff/aoa_1_5.toml --release`` on main's build of the same layout (cc4e1ed, DEF sha256 8f94c01c...)
gave SIGNOFF PASS with nothing open; the lock and the record of signoff-13 passed::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aoa_1_5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project keeps no pending list of its own; ``tb/pending`` is the locked copy's.

CI (ci-5)
---------

``.ci/run`` on a clean clone of cc4e1ed, with the locked copy beside it and an empty home folder, passed in 15 min
21 s and left the clone clean.
