Ring stages held by placement regions
=====================================

To keep the ring stages at the edges, the stage 1 and stage 2 flops were put in INCLUSIVE regions over
the west and east columns (x 0 to 15 um and 265 to 280 um, every height) before global placement. Global
placement kept them there, but detailed placement failed::

    [INFO DPL-0034] Detailed placement failed on the following 20 instances:
    [INFO DPL-0035]  output1224
    [INFO DPL-0035]  output1223
    ...
    [ERROR DPL-0036] Detailed placement failed.

The failed cells are the output buffers and inverters in front of the ``ring_out`` pins, near x 275 um.
They belong to no group, because port buffering adds them after the regions are made. Detailed placement
keeps cells outside a region they do not belong to, whatever its type, so these had to leave the whole
east column. Below y 85 um the rows beside the column end at the halo of the outer SRAM of bank 1, and
the nearest legal site was beyond the displacement limit.

The regions were dropped. Run 3 moves the ring flops after global placement instead, next to their pins,
and leaves the legalizer free to use the columns for every cell.

======================== ================= =================
                         run 1             run 2
======================== ================= =================
ring flops               centre column     edge columns
detailed placement       legal             DPL-0036, 20 cells
======================== ================= =================
