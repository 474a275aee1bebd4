# the write clock gate of the high record macro held open, its macro's wen_in unchanged
/^ *ICG[^ ]* \\u_section_queue\.u_record_high\.u_write_gate\.u_icg /,/\);$/ s/\.ENA\([^)]*\)/.ENA(1'b1)/
