set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
