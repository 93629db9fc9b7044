Run 024: closing round at 84 MHz, ECO and sign-off on run 023's build
=====================================================================

Run 023 built the block from a clean checkout of commit 1a43dee and missed
setup by 0.090 ns at slow on two endpoints after the fix stage's last
reroute. This run adds the closing round and carries the block through the
final stage, the ECO, the hand-off views and sign-off.

Closing round
-------------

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
