/^set_multicycle_path /d
