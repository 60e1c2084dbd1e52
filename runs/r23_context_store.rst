r23: the context store keeps each field only where it is used
=============================================================

Second attempt at the starting utilization (run r22 gives the target). The
cell area by unit (plan, Cell area) put two thirds of the area in
flip-flops and 11,818 of them in the two context stores, which keep two
configuration records a path and the old map's running sums next to the
active map's.

Two changes, each synthesized and placed on the frozen outline with the
flow of release 1.0 (medium effort), in build folders of their own:

- Widths. A record is stored without the bits that no setting sets (the
  top bit of ``D / 2I``, two bits of the base, the top bit of ``Qs``), the
  super-block counts saturate at 2047 in 11 bits, and the byte count and
  ``DISCARDED`` keep 17 bits. The bounds are derived in the plan (Context
  store).
- Switch-only fields. In SWITCH the other record holds the old map, whose
  ``I``, ``Q`` and ``EN`` are the active map's or unused and whose start
  values are spent. Those bits now hold the old map's ring pointer, offset,
  switched flag and flip, and upstream its write side. Downstream the old
  map's read lag goes into its unused ``D / 2I``.

==============================  ==========  ============  ===========  ===================
Build                           Flip-flops  At the        Setup WNS,   Hold WNS, fast and
                                            floorplan     placement    slow, placement
==============================  ==========  ============  ===========  ===================
1.0 (b18cc80)                   18,067      55.6%,        -0.907 ns    -0.230, -0.546 ns
                                            1.784 mm2
Widths                          17,874      55.4%,        -0.379 ns    -0.235, -0.569 ns
                                            1.768 mm2
Widths and switch-only fields   16,930      54.8%,        -0.095 ns    -0.261, -0.630 ns
                                            1.700 mm2
==============================  ==========  ============  ===========  ===================

The widths gain less than their bit count (193 flip-flops): synthesis had
already dropped the record bits that nothing reads. The switch-only fields
take 1,104 flip-flops out of the two context stores in all, 0.084 mm2 at
the floorplan. Both testbenches passed all twelve bench runs on the change
(the sign-off command's bench and the four-state simulator's).

What limits this attempt: every field left is used in SWITCH, where the
old map's record and running sums stand next to the new map's. A smaller
store would have to derive the old map's constants from the new map's, or
recompute the records' divisions and inverses in the pipeline, which stage
1 cannot hold in its period.
