t1: scan flops and clock gates sizable after synthesis
======================================================

Run r2's worst path starts at ``u_keccak.lane_q[8]``, an SDFHx1 that drives 58 loads through three buffers with 252 ps of slew on its own output. ``read_constraints`` applied the synthesis list ``DONT_USE_CELLS`` in every later stage too, so after the scan swap no repair could size a scan flop (``SDF*``) or a clock gate (``ICG*``). Run t1 (a clone of 998cff0 with the later flow edits, 8 threads) gave placement and later stages their own list, ``PLACE_DONT_USE_CELLS``, without those two.

Global placement and its repair read -49.9 ps against r2's -53.6. Setup repair in detailed placement then resized 224 instances (36 up, 188 VT) and legalization failed::

  [WARNING DPL-0005] Overlap check failed (134).
  [ERROR DPL-0033] detailed placement checks failed.

The 134 cells were registers on their scripted sites (``u_l2.rank1_q``, the Keccak state, the bank operand registers), which are FIRM. Repair made some of them larger, and the legalizer may not move a FIRM cell, so each larger flop overlapped the next site. ``read_constraints`` now marks every FIRM instance dont_touch, so the scripted registers keep the size that synthesis gave them, and every other flop and gate can be sized. The trial stopped there and the next release run carries the change.
