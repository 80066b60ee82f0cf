Window depth
============

The specification sets WINDOW_DEPTH once after the first synthesis, within 16
to 32, to the value whose cell count comes nearest 32,000 standard cells.

=====================================  ============  ==========  =========
Synthesis                              WINDOW_DEPTH  Cells       Registers
=====================================  ============  ==========  =========
first synthesis (run first_synthesis)  24            65,531      11,854
RTL of the same day before the change  24            66,698      11,996
after the change (run window_depth)    16            56,803      10,458
=====================================  ============  ==========  =========

Every depth in the range gives more than 32,000 cells, so 16 is the nearest.
The design stays about 25,000 cells above the plan's figure. A synthesis of
each unit alone at depth 24 showed where they go: window 17,700, pair_gen
6,000, estimator 5,600, out_queue 5,400 (two record FIFOs in flip-flops),
counter_bank 3,500 each, merge 2,300, frame_timer 1,900, sector_totals 1,800
and regfile 1,400. The window's entry registers and their load multiplexers
take the most; inferred clock gating would turn those multiplexers into gates,
which was not tried.

At 16 entries the tested window spans 320 ns of merged singles at 50 M/s,
against the widest window of 264 ns (DELAY_OFFSET of 200 ns plus the largest
width of 64 ns), so the window is complete at the average full rate but can
miss an entry in a burst. The model tests cover the depth with a window of
exactly WINDOW_DEPTH entries; no bench case reaches more than 16 entries back,
so the bench cases and their expected records are the same at 16 and 24.
