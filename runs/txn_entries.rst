Transaction entries and the placed size
=======================================

The plan estimates about 50,000 placed instances, taps and buffers included and fill excluded, and leaves `TXN_ENTRIES` (12 to 24) to set the size. The first synthesis of the full design at 16 entries gave 51,815 cells and 63,376 placed instances (run 1), far above the estimate, mostly because of the victim busy test and the repair buffers of a design that missed timing by 449 ps.

After the RTL timing and size changes (runs/rtl_timing.rst), the same flow placed 58,293 instances at 16 entries and 54,552 at 12, both with setup met at placement. The clock tree and hold repair will add to both. Every legal value is above the estimate, so `TXN_ENTRIES` is 12, the value nearest 50,000. Nothing was padded or cut: the remaining excess over the plan's estimate comes from the busy test of victim choice (8 ways against every open entry) and from the per-bank copies of the U-stage logic.

=========== ============ ================== ========== ================================
entries     synthesized  placed instances   WNS (ps)   run
=========== ============ ================== ========== ================================
16          51,815       63,376             -448.9     run 1, first placement
16          48,923       58,293             +19.9      ``rtl_timing_f5``
12          45,369       54,552             +19.4      ``rtl_timing`` final
12          46,135       56,492             n/a        run 9, recall pool of 12
=========== ============ ================== ========== ================================

Run 9 carries the recall pool as large as the request table and the six-bit ids of the third design review
(RTL of 7508083). They added 1,561 synthesized cells and about 1,900 placed instances. Its placement was
read with clock trees built right after it, so no placement slack of its own is given here.

With 12 entries one request per cycle holds while completions are acknowledged within 5 cycles of their presentation, and the workload run measures 100%.
