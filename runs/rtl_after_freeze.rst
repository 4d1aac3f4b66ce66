RTL changes after the freeze
============================

Commit 128e043: shared-unit assertion moved to the unit bench
--------------------------------------------------------------

Reason: the top's whole sign-off on the layout of e4a5747 failed ``gatesim``
in every run, from every start::

  %Error: wdet_update.sv:423: Assertion failed in wdet_tb.dut.u_u_tap0.u_loop.u_update.shared_gen:
  wdet_update: updates in neighbouring stages share a unit

At the top the partitions are simulated as RTL, and from a random or all-ones
start the update bits of neighbouring stages are both set until the pixel
reset clears them. The assertion checked a property of the pipeline that holds
only after reset, but was not conditioned on it. It is now in the class
loop's unit bench, checked only while the bench holds the loop out of reset.
The change removes no logic and adds none: the synthesized netlists are
unchanged.

Commit after 128e043: memory wrapper's collision check
-------------------------------------------------------

Reason: with the first change in, ``gatesim`` at the top still failed from the
all-ones start::

  %Error: wdet_sram_2p.sv:54: Assertion failed in wdet_tb.dut.u_u_tap0.u_line_store.bank_gen[0].u_memory:
  wdet_sram_2p: read and write of address 255 share an edge

Every enable and address register powers up at 1, so both ports of the line
store access word 255 until the pixel reset turns the enables off. The check
now starts at the first edge with both ports idle, which every reset gives.
A short bench that drives a collision after an idle edge still fails on it.
The flag that marks the idle edge is read only by the assertion, so synthesis
drops it. ``signoff run signoff/wdet_top.toml --only design,gatesim`` then
passed all 24 items on the layout of e4a5747.
