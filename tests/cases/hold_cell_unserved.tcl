# a hold buffer on a register output that drives nothing
set block [ord::get_db_block]
set register [$block findInst {u_clock_reset.u_core_reset_sync.stage1$_DFF_PP0_}]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold_unserved]
[$buffer findITerm A] connect [[$register findITerm QN] getNet]
