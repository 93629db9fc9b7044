Run 024: closing round at 84 MHz, ECO and sign-off on run 023's build
=====================================================================

Run 023 built the block from a clean checkout of commit 1a43dee and missed
setup by 0.090 ns at slow on two endpoints after the fix stage's last
reroute. This run adds the closing round and carries the block through the
final stage, the ECO, the hand-off views and sign-off.

First start: electrical repair in the closing round
---------------------------------------------------

Commit 7931c95 adds a closing round at 84 MHz between the pins stage and
the final stage (the ECO's round script without the stepping's
constraints; a block that meets timing is left as it is). Run 024 ran it in
a copy of run 023's build folder, in a clone of that commit, where only the
closing round and the final stage reran (``make final``, 03:33 to 03:45):

.. code-block:: text

   closing round: setup -0.090 ns, hold 0.021 ns on the extracted block
   round 1: cells added 1, resized 1, moved 0, nets to reroute 4

The final stage then read setup +0.063 ns and hold +0.021 ns over both
corners on its own extraction. The round took 10 minutes, most of it in the
detailed router's passes.

The ECO round then ran on this base (``make views eco eco-views``, 03:47 to
04:02; round 1 added 1 cell and resized 5), and both sign-offs were started
with ``--record`` at commit d79d8ac, beside each other. The base's sign-off
failed electrical on one SRAM pin in both modes and all three corners:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 422 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst
           bank[5].sram_bank.memory.macro/A_DIN[43] 1.247 ns (at most 0.5952)

The closing round's ``repair_design`` had found one fanout miss, on the net
of that pin, where the antenna diodes count among the loads, and buffered it
with an ``sg13g2_dlygate4sd3_1`` (the round bars ``sg13g2_buf_1`` and
``sg13g2_buf_2``; why the repair took a delay cell was not traced). Routed, the delay cell drives the SRAM pin and a
``sg13g2_buf_4`` 1.25 ns slowly. Run 023's base, without the round, passed
electrical. Every other check of the base that finished passed (slack and
clocks among them, with 16 of 16 clock items). The ECO's sign-off passed
every check that finished, electrical included, since the ECO round's own
``repair_design`` mended the pin, but its process ended with status 137 at
04:29 after gate-level simulation and routing, while the machine also ran
run 024's second start and the extra decks. Both sign-offs and the extra
decks on this ECO's GDS were stopped at 04:35, since the databases were to
be built again.

Second start: the closing round repairs timing only
---------------------------------------------------

Commit 6b798cf leaves electrical repair out of the closing round (the ECO
round keeps it). The second start ran in a new copy of run 023's build
folder, in a clone of that commit (``make final views eco eco-views`` from
04:16):

.. code-block:: text

   closing round: setup -0.090 ns, hold 0.021 ns on the extracted block
   round 1: cells added 0, resized 1, moved 0, nets to reroute 2

The final stage read setup +0.042 ns and hold +0.021 ns on its own
extraction.

