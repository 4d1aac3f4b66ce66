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
