Run 011: the kit's extra DRC decks
==================================

Every sign-off run leaves out the kit's extra rule decks, as the command
allows above 10,000 cells, because two of them ran for hours on this outline
(runs 006 and 007). This run started them once, in the background, on the GDS
of run 008 (equal to run 010's), through the configuration of their own:

.. code-block:: text

   signoff run signoff/bloater_fdi_drc_extra.toml --only drc -j 4 \
       -D flow=build/flow3 -D layout=build/flow3/final --out build/signoff/drcx008

The configuration is the 84 MHz one with ``extra_rules = true`` and a patience
of 24. It started at 22:37. At 01:07, 2 h 30 min in, the run was stopped by
mistake, when the processes of another sign-off run were ended by name. It
therefore has no verdict. The KLayout logs and marker databases of the decks
that had finished are in its folder, and the table gives what they report.

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - time
     - markers
   * - main, front end
     - activ to thick gate oxide, latch-up tables
     - 620 s
     - 0
   * - main, back end
     - metals, vias, top metals
     - 525 s
     - 0
   * - main, wells
     - nwell, nbulay
     - 513 s
     - 0
   * - extra, front end
     - 181 checks from NW.a on
     - 7,784 s (2 h 10 min)
     - 0
   * - extra, LU.a
     - latch-up
     - 946 s
     - 0
   * - extra, LU.d
     - latch-up
     - 1,240 s
     - 0
   * - extra, LU.d1
     - latch-up
     - 1,398 s
     - 0
   * - extra, metal extension
     - 90 checks (M1.c to TM1Fil)
     - 1,045 s
     - 0
   * - extra, LU.c and LU.c1
     - latch-up
     - not finished after 2 h 27 min
     - unknown

The front-end extra deck, which had not finished on runs 006 and 007,
finished clean in 2 h 10 min. LU.c is the only deck still unchecked on this
block. Its KLayout process outlived the stop by a few minutes and ended on a
SIGTERM at 01:13, 2 h 27 min after it started, with no result.

Second start, on run 013's GDS
------------------------------

The same configuration was started again at 02:08 on the GDS of run 013
(three fix rounds, before the pins stage), with ``-j 3``, from the clean
checkout's build folder. Run 014's GDS differs from it by the pins stage's 8
buffers and 46 rerouted nets. When the work closed, the decks had reported:

.. list-table::
   :header-rows: 1

   * - deck
     - time
     - markers
   * - main, front end / back end / wells
     - 673 s / 590 s / 516 s
     - 0 / 0 / 0
   * - extra, LU.a / LU.d / LU.d1
     - 766 s / 1,136 s / 1,295 s
     - 0 / 0 / 0
   * - extra, metal extension
     - 900 s
     - 0
   * - extra, front end
     - 7,509 s (2 h 5 min)
     - 0
   * - extra, LU.c and LU.c1
     - not finished after 2 h 17 min
     - unknown

This run has no verdict either, since it was still in LU.c when the work
closed. Every deck but LU.c has now passed on run 013's GDS. LU.c stays
unchecked on every layout of the block, and run 014's GDS has not had the
extra decks. ``make drc-extra`` runs the same configuration on the
current layout.

Third start, on run 015's GDS
-----------------------------

The same configuration was started at 07:19 on run 015's GDS (the release
layout), with ``-j 3``, beside ``make signoff`` and both ``--release``
runs. At about 08:00 the machine ran out of memory with all of them
going, and every process ended. Only LU.a had finished, clean in 875 s.
The front-end extra deck, LU.c and the others had no result, and the run
has no verdict. The extra decks were not started again on run 015's GDS in
this work, so they are unchecked on the release layout. On earlier layouts
every deck but LU.c finished clean (runs 008 and 013, above).

Fourth start, on the release GDS
--------------------------------

The configuration was started again at 10:40 on the GDS of run 015's
87.5 MHz database, the release layout, with ``-j 3``, beside run 017's
``make signoff`` (8 threads) and nothing else. It read run 015's build
folder from a checkout at commit 2232fd0:

.. code-block:: text

   signoff run signoff/bloater_fdi_drc_extra.toml --only drc -j 3 \
       -D flow=build/flow -D layout=build/eco/final --out build/signoff/drcx_release

Run 017 rebuilt both databases from a clean checkout, and their final DEFs
equal run 015's byte for byte, so this GDS is the one that run 017 signed
off. Every deck finished, and the run ended in 6,897 s (1 h 55 min) with
``PASS drc 3 of 3 items passed`` and ``ran 862 KLayout rules``:

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - time
     - peak memory
     - markers
   * - main, front end / back end / wells
     - the kit's main set
     - 455 s / 447 s / 333 s
     - 3.6 / 2.6 / 1.8 GB
     - 0 / 0 / 0
   * - extra, front end
     - 194 rules from NW.a on
     - 5,746 s (1 h 36 min)
     - 4.5 GB
     - 0
   * - extra, LU.a / LU.d / LU.d1
     - latch-up
     - 707 s / 902 s / 948 s
     - 1.8 / 1.7 / 2.1 GB
     - 0 / 0 / 0
   * - extra, LU.c and LU.c1
     - latch-up
     - 6,386 s (1 h 46 min)
     - 2.9 GB
     - 0
   * - extra, metal extension
     - 93 rules
     - 636 s
     - 3.3 GB
     - 0

LU.c, which had not finished after 2 h 27 min on run 008's GDS and 2 h 17 min
on run 013's, finished clean in 1 h 46 min. Those two starts shared the
machine with several sign-off runs, and this one with a single flow run.
Every deck of the kit has now passed on the release layout with no marker.
The SRAMs are black boxes to the decks (the kit's own layout), and density
rules are not checked, since the block has no metal fill.

Fifth start, on run 021's ECO GDS, stopped
------------------------------------------

The configuration was started at 22:22 on the GDS of an ECO round made on a
copy of run 021's base database (its final DEF equals the one that run
021's own ECO made), with ``-j 3``, beside run 021's sign-off and two
record runs. It was stopped at 23:14 to give the record runs the cores,
because run 021's base is not signed off and its GDS will not be released.
By then two decks had finished with no marker (their reports hold no item)
and the others, LU.c among them, had not. This start has no verdict, and
the release 1.1 GDS has not had the extra decks.
