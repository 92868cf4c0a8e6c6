# ----------------------------------------------------------------------------
# edgel_linker_eco.toml
# Sign-off configuration of the minimum-length revision
# ----------------------------------------------------------------------------

include = "signoff/edgel_linker.limits.toml"
design  = "eco/design.json"
patience = 4

# The build folder, which a trial run can point elsewhere with -D build=FOLDER
[vars]
build = "build"

# ============================================================================
# Built views
# ============================================================================

[files]
synth = "$build/eco/results/ihp-sg13g2/edgel_linker/min_length/1_2_yosys.v"
odb   = "$build/eco/results/ihp-sg13g2/edgel_linker/min_length/6_final.odb"
gds   = "$build/eco/results/ihp-sg13g2/edgel_linker/min_length/6_final.gds"

# ============================================================================
# Change
# ============================================================================

# The revision is an ECO on the base's final database. TopMetal1 and its vias
# carry only the power grid; the grid's Metal1 rails and Metal5 straps share
# their layers with signal wires, so the grid check holds them instead. The
# change may move up to 300 start cells (the goal below), which keeping
# placement would forbid: r16's revision failed it on 24 resized cells that
# legalization had shifted. Its scripts lock every cell that they neither
# add nor resize, the SRAMs among them, during legalization. The new flops are new sinks on leaves of the
# unchanged tree, which clock_tree cannot tell from a changed tree, so they
# are excepted and scripts/check_clock_tree.py --leaf-sinks 8 holds each
# named leaf to the kit's fanout limit, which the base's six sinks leave room
# for (datasheet, section 7.3).
[frozen]
start  = "$build/mend/results/ihp-sg13g2/edgel_linker/input_stage/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_config.staged_split_tol_length*", "u_config.frm_split_tol_length*",
          "u_chainer.frame_split_tol_length*", "u_chainer.strip_split_tol_length*",
          "u_splitter.split_tol_length*", "u_splitter.token_short*", "u_splitter.stack_full_or_short*",
          "u_splitter.sum_n[11]*"]
reason = "the revision's new flops are new sinks on named leaves of the base's clock tree, whose cells and places do not change; the clock leaf check holds every named leaf to the kit's limit of 8 sinks"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/edgel_linker.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/edgel_linker.sdc"]

# ============================================================================
# Memories
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.write_gray*", "u_cdc.read_gray*", "u_cdc.read_bin[4]"]
reason = "Gray-coded FIFO pointers, one bit changes per beat; synthesis merges the read pointer's Gray top bit with the equal binary top bit"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n", "core_rst_n"]
modes  = ["func"]
reason = "each raw reset asserts asynchronously and is released by a two-flop synchronizer in each domain it clears; the configuration decoder reads the rx reset as data only after two more core_clk flops, which retime its assertion as well, and takes the crossing's valid, which the rx reset clears asynchronously, through one input-stage flop, so that its queue and parser see the valid as one value from a core_clk edge"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n", "core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan drives every reset pin directly from the ports"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.entry*"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-D scan chains are stitched after placement, and the ECO adds its flops to them"

# ============================================================================
# Renamed registers
# ============================================================================

# Synthesis maps each of the splitter's 16-entry stacks to flops named by two
# halves of the whole stack (stack_address[0][0] to [0][79] and [1][0] to
# [1][79]), whose names collide with the RTL's entries 0 and 1. Paired by
# those names, 84 next states differ from the RTL (run r61), while the final
# netlist is proved equal to the synthesis register by register.
[[retimed]]
registers = ["u_splitter.stack_address", "u_splitter.stack_x", "u_splitter.stack_y"]
reason    = "synthesis renames the splitter's stacks by halves of the whole stack, so their flop names collide with the RTL's entries 0 and 1"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["vertex_tdata[15]"]
reason = "x is below 2,048 pixels, so the top bit of its 12.4 field is always 0; the port keeps the full 32-bit vertex word"
