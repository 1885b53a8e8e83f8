Fixes: a slot whose last sample reaches the tile in the cfg_init cycle or during the noise initialisation sweep gave valid cells, compared downstream with a noise entry of the previous run or an unwritten SRAM word; only the top's 300-cycle wait kept this from happening.
Change: the cells of such a slot are not valid. cell_update and the statistics are unchanged, and a slot that ends before cfg_init (START while the last pass still dumps) keeps its valid cells.
New register dump_stale (dump context, clk, rst_n): loaded at in_valid & in_slot_last with u_noise.init_busy | in_init, else held.
Changed register u_energy.cell_valid: e3_valid & e3_last & ~dump_stale.
Gates, about 6: NAND2, NOR2, INV and MUX2 for dump_stale, NAND2 and NOR2 for cell_valid. The change joins the input registers and the noise floor's sweep flag to the cell output register on the west edge, about 470 um apart in the release layout.
