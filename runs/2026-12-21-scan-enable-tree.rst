Scan enable tree and timing-driven placement
============================================

The first runs of the placement stages on the full RTL spent most of their
time on one net. Timing-driven global placement took 17 minutes, nearly all
of it in the resizer pass that the placer runs between its iterations, which
counts down the nets a thousand at a time and stalled at one of them::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     87157

With the timing-driven mode off, global placement took one minute, but
``repair_design`` then stalled at the same point and was stopped after 25
minutes. That would have put the CI flow far past its 20 minutes.

Diagnosis
---------

Scan replacement connects the SE pin of every scan flip-flop and clock gate
to ``scan_en``. ``insert_buffer`` then gives the port its buffer, and the
buffer drove one net of 24,778 loads::

   24778 scan_en_buffered1417 driver: scan_en_buffer1424 BUFx2_ASAP7_75t_L

The first fix, a buffer tree built in the scan replacement stage, did not
help at first. ``remove_buffers`` at the start of global placement was given
the synthesis buffers as a list of instances, read it as no match, and
removed every buffer, the tree too::

   [INFO RSZ-0026] Removed 8192 buffers.

Fix
---

The scan replacement stage builds a two-level tree. Each leaf buffer
(BUFx4f) drives 32 SE pins of cells that sort together by name, so of one
unit, and each branch buffer drives 32 leaves. Global placement passes the
synthesis buffers to ``remove_buffers`` by name and stops if the tree is gone::

   [INFO RSZ-0026] Removed 7392 buffers.
   Kept 800 scan_en buffers

With the tree in place both modes of global placement are quick, and the
timing-driven one starts repair from a far better place, so it stays.

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - repair_design
     - WNS before repair_timing
     - WNS after repair_timing
   * - timing-driven, one scan_en net
     - 1,031 s
     - 53 s
     - -179 ps
     - -4.9 ps
   * - plain, one scan_en net
     - 54 s
     - stopped after 25 min
     - not reached
     - not reached
   * - plain, scan_en tree
     - 61 s
     - 63 s
     - -1,159 ps
     - -289 ps, stopped after 8 min
   * - timing-driven, scan_en tree
     - 230 s
     - 43 s
     - -216 ps
     - -4.3 ps in 216 s

All four runs used the netlist of about 88,700 cells, at the slow corner with
placement parasitics. The tree's own timing in the shift mode and its hold
paths were not checked. The chains are not stitched yet, and the stitching
script must keep the tree.
