# grid bank 8's macro instance under another name, as a netlist that lost the RTL's instance would have it
s/\\u_grid_memory\.g_bank\[8\]\.u_sram\.u_macro /\\u_grid_memory.g_bank[8].u_sram.u_spare /
