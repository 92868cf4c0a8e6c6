# ----------------------------------------------------------------------------
# edgel_linker.toml
# Sign-off configuration of the edgel linker
# ----------------------------------------------------------------------------

include = "signoff/edgel_linker.limits.toml"
design  = "design.json"
patience = 4

# ============================================================================
# Built views
# ============================================================================

# The base is the layout's final database with the input stage added by a
# functional ECO, and files.synth is the synthesis of the RTL with that stage
[files]
synth = "build/mend/results/ihp-sg13g2/edgel_linker/input_stage/1_2_yosys.v"
odb   = "build/mend/results/ihp-sg13g2/edgel_linker/input_stage/6_final.odb"
gds   = "build/mend/results/ihp-sg13g2/edgel_linker/input_stage/6_final.gds"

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
reason = "mux-D scan chains are stitched after placement"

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
