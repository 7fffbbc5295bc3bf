t1: scan flops and clock gates sizable after synthesis
======================================================

Run r2's worst path starts at ``u_keccak.lane_q[8]``, an SDFHx1 that drives 58 loads through three buffers with 252 ps of slew on its own output. ``read_constraints`` applied the synthesis list ``DONT_USE_CELLS`` in every later stage too, so after the scan swap no repair could size a scan flop (``SDF*``) or a clock gate (``ICG*``). Run t1 (a clone of 998cff0 with the later flow edits, 8 threads) gave placement and later stages their own list, ``PLACE_DONT_USE_CELLS``, without those two.

Global placement and its repair read -49.9 ps against r2's -53.6. Setup repair in detailed placement then resized 224 instances (36 up, 188 VT) and legalization failed::

  [WARNING DPL-0005] Overlap check failed (134).
  [ERROR DPL-0033] detailed placement checks failed.

The 134 cells were registers on their scripted sites (``u_l2.rank1_q``, the Keccak state, the bank operand registers), which are FIRM. Repair made some of them larger, and the legalizer may not move a FIRM cell, so each larger flop overlapped the next site.

The first cure marked every FIRM instance dont_touch. It stopped the next run in timing-driven global placement, whose repair may not buffer in front of a dont_touch load::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_l2.rank2_q\[295\]/D' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_l2.rank1_q\[295\]_1

The flow now legalizes the FIRM registers with the rest: a ``legalize`` step in ``flow/setup.tcl`` sets them PLACED for each detailed placement and FIRM again after it. The site check after detailed placement (``scripts/check_register_sites.py``) still holds each scripted register within 2 um of its site, and fails the stage otherwise.
