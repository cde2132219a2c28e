.. ============================================================================
.. top_ir_recount.rst : top IR drop under the corrected memory counting
.. ============================================================================

=============================================
nlc_top IR drop with memories at Liberty power
=============================================

The corrected limits count each memory at its Liberty power on the
workload, with nothing added, and split the 3% per rail as 0.3% for the
tile and 2.7% for the top. Before any rebuild, the power and IR checks were
run again on the routed top of run top_signoff_5 (commit c229f04 layout,
unchanged)::

    signoff run signoff/nlc_top.toml --only power,ir --out <own folder>

    PASS  power        4 of 4 items passed, 90 s
    FAIL  ir           2 of 3 items passed, 293 s
            fail pending/*: nothing fails under the pending row nlc_top:ir: remove the row

The ir check failed only on its pending row, which had nothing under it.
The drops and the power are listed in the following table. The memory
figures rest on the memory model's Liberty power, so they are estimates.

==================  ======================  ======================
Figure              Run top_signoff_5       Corrected counting
==================  ======================  ======================
memory power        8.85 mW each            5.85 mW each
total power (TT)    not recorded            173.0 mW
VDD drop            2.9516% (limit 2.5%)    2.1111% (limit 2.7%)
VSS drop            2.5046% (limit 2.5%)    1.8844% (limit 2.7%)
worst VDD point     g_bank[1] memories      smp_clk_memory_1_cell (105.84, 36.99)
worst VSS point     memories                clkbuf_1_1__f_smp_clk_memories (178.36, 36.72)
==================  ======================  ======================

With the tile's drops of run tile_signoff_1 (0.234% VDD, 0.210% VSS), the
two levels add to 2.345% on VDD and 2.094% on VSS, under the 3% per rail.
The IR split check (``make check-ir-split``) still refused the pair, since
the tile's report was judged against the old tile share of 0.5% and the
check now requires each level's report to be judged at its own share::

    FAIL  VDD    nlc_tile 0.234 %, nlc_top 2.111 %, sum 2.345 % (at most 3): nlc_tile was judged at 0.5 %, not its share of 0.3 %

The row nlc_top:ir was taken out of signoff/pending. The row ir_split stays
until a tile run judged at 0.3% is paired with a top run.
