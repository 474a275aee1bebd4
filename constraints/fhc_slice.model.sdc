# chip-level exceptions for the fhc_slice timing models, functional mode

# AXI4-Lite and sym_strobe pins of every fhc_slice
set fhc_slice_blocks [get_cells -hierarchical * -filter "ref_name == fhc_slice"]
set fhc_slice_cfg_inputs [get_pins -of_objects $fhc_slice_blocks -filter "direction == input && name =~ axil_*"]
lappend fhc_slice_cfg_inputs {*}[get_pins -of_objects $fhc_slice_blocks -filter "name == sym_strobe"]
set fhc_slice_cfg_outputs [get_pins -of_objects $fhc_slice_blocks -filter "direction == output && name =~ axil_*"]

# Inside the block these pins are timed on cfg_clk, which the block divides from core_clk by two and which
# cfg_phase keeps in phase with the chip's own divide-by-two. The model has no cfg_clk and relates them to
# core_clk, so every transfer is given back its cfg_clk period of two core_clk periods: a capture in the
# block moves to the second core_clk edge after the launch, a launch from the block counts from the
# core_clk edge on which cfg_clk rises, and hold stays on the launching edge. This holds only while the
# chip's AXI4-Lite master and the source of sym_strobe run on the divide-by-two that makes cfg_phase.
set_multicycle_path -setup -end 2 -to $fhc_slice_cfg_inputs
set_multicycle_path -hold -end 1 -to $fhc_slice_cfg_inputs
set_multicycle_path -setup -start 2 -through $fhc_slice_cfg_outputs
set_multicycle_path -hold -start 1 -through $fhc_slice_cfg_outputs

# The models carry the specification's 5% OCV in their setup and hold arcs but give their clock-to-output arcs
# at nominal delay, while the block signs off with its cells derated, so every cell delay of the block is
# derated here as the sign-off derates it. An instance derate takes the place of the chip's own.
set_timing_derate -cell_delay -early 0.95 $fhc_slice_blocks
set_timing_derate -cell_delay -late 1.05 $fhc_slice_blocks
