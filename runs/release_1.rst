Release 1.0
===========

Release 1.0 was built and judged from a clean checkout of commit a541370 with an empty build folder.

``make signoff`` (rebuild-3) built the block from the RTL to GDS in 22 minutes on 8 threads, ran every own check,
the whole sign-off run and then the views with their checks. It passed, with the same routed DEF hash and the same
figures as signoff-5, signoff-6 and rebuild-2::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views record their source and the run that judged them::

    source commit a54137097834531b5a6766252119b7b3a0c32e79
    sign-off run build/signoff/aoa, verdict PASS

The timing models agree with the flat routed netlist at every compared port::

    ss: largest output max difference +1.06 ps at rpt_data[47] fall max (model 546.19 ps, flat 545.13 ps)
    ss: 1129 flat and 1129 model figures on 283 ports, 0 failures at a limit of 5 ps
    ff: largest output max difference +0.56 ps at rpt_data[56] fall max (model 278.40 ps, flat 277.84 ps)
    ff: 1129 flat and 1129 model figures on 283 ports, 0 failures at a limit of 5 ps

The setup of ``rst_n`` and ``ring_rst_n`` was not compared, since a timing model cannot carry their delay bound. The
check printed their flat limits instead: 829.84 ps at SS and 918.68 ps at FF for ``rst_n``, 9875.75 ps and
9938.27 ps for ``ring_rst_n``, after the clock edge at the port.

The whole sign-off run with the release bars (release-1) then ran in the same checkout on the same build, in
14 minutes::

    PASS  slack        36 of 36 items passed, 201 s
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=28207 ... cell_area_um2=8626.1 ... setup_slack_ns=0.031899 hold_slack_ns=0.013074 ...
    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report lists nothing as not run, and signoff/pending does not exist. The not applicable checks have nothing to
judge here: no configuration freeze, no antenna rules in the kit, no rebuilt view, no hardened level and no listed
fault.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1 and rebuild-3
   * - setup, func, SS
     - +31.9 ps
   * - hold, SS and FF
     - +27.2 ps and +13.1 ps
   * - setup, shift, SS
     - +809 ps
   * - static drop, VDD and VSS
     - 0.53% and 0.51%
   * - cell area, die area
     - 8,626 um2, 28,207 um2
   * - power on the workload at TT
     - 54.6 mW
   * - clock insertion delay of ``clk``, SS, TT and FF
     - 279.6, 202.8 and 160.0 ps, with 43.8, 29.6 and 22.5 ps of skew

Further DRC draws
-----------------

Sign-off's DRC reads 60 of the die's 300 windows in each run, and ``--seed`` draws others. After the release we ran
its DRC alone with seeds 2 to 8 (``signoff run signoff/aoa.toml --only drc --seed N``) on the same layout. Each passed
with no marker beyond a stock block's::

    PASS  drc          3 of 3 items passed, 562 s
            note: the deck ran on 60 of the die's 300 windows; --seed draws others

.. list-table:: Windows read, told apart by their position on the die
   :header-rows: 1

   * - draw
     - new windows
     - windows read so far
   * - release-1
     - 60
     - 60
   * - seed 2
     - 40
     - 100
   * - seed 3
     - 33
     - 133
   * - seed 4
     - 15
     - 148
   * - seed 5
     - 15
     - 163
   * - seed 6
     - 13
     - 176
   * - seed 7
     - 4
     - 180
   * - seed 8
     - 3
     - 183

The eight draws read 183 of the 300 windows. The last draws added few new ones, so the draw seems to favour part of
the die, and we stopped there. The other 117 windows were not read.

Not run: DRC on the 117 windows that no draw read, a chip-level route on the abstract, and timing of the SRAM paths
with anything but the typical view.
