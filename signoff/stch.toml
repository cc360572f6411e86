# ============================================================================
# stch.toml : sign-off configuration of the stitcher
# ============================================================================

include = "signoff/stch.limits.toml"
design  = "design.json"

# The kit's DRC deck had not finished after 180 minutes at a patience of 3
# on the 6.1 mm2 layout
patience = 6

# The flow's work folder and the variant whose final database is judged:
# antenna, the hand-off (the repair on the routed database, the SRAM clock
# leaves, the clock trunks widened at the pins, then the input diodes and the
# antenna repair with a ratio margin), or trunk, eco or base, the stages
# before it. Another run is judged with -D work=FOLDER -D variant=NAME
[vars]
work    = "build/flow"
variant = "antenna"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "$work/results/ihp-sg13g2/stch/base/1_2_yosys.v"
odb   = "$work/results/ihp-sg13g2/stch/$variant/6_final.odb"
gds   = "$work/results/ihp-sg13g2/stch/$variant/6_final_fill.gds"

# ----------------------------------------------------------------------------
# Layout decks
# ----------------------------------------------------------------------------
# The kit's main rules (back end, front end, wells) and its density rules run
# on every sign-off run, on the GDS with fill (make fill). Its extra rules are
# left out, as a release of a block over 10,000 cells leaves them out: two of
# their parts (the remaining front-end rules and the latch-up rules) run flat
# on one thread and did not finish within a session on this layout (runs:
# first whole sign-off run, run 8's layout). The README lists them as not run.
[decks]
extra_rules = false
density     = true

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The kit's behavioural core, with the datasheet's enable rule at a BIST_EN
# change checked on every port, because the kit's own model ignores the rule
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/stch_sram_model.sv", "tb/stch_sram_rule_check.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/stch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stch_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's, derived in the constraints document
# ----------------------------------------------------------------------------
# Next ring node's 20 ns input budget, less 1.5 ns of wire
[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func", "shift"]
output_ns = [0.0, 30.0]

# Ring-clock chain: 40% of its period, as the ring input
[[timing.port]]
name     = ["scan_in[15]"]
modes    = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["scan_out[15]"]
modes     = ["func"]
output_ns = [0.0, 20.0]

# Core-clock chains: 40% of the core period
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 3.33]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 3.33]

# Shift: 40% of the 40 ns shift period
[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [0.0, 16.0]

# Functional ports keep their budgets in shift
[[timing.port]]
name     = ["local_*"]
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name     = ["left_in_*", "right_in_*"]
modes    = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["stitch_*"]
modes     = ["shift"]
output_ns = [0.0, 3.7]

[[timing.port]]
name      = ["left_out_*", "right_out_*"]
modes     = ["shift"]
output_ns = [0.0, 4.2]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Inputs that the interface specification leaves unread (local input word)
# ----------------------------------------------------------------------------
# Bits 29:19 of every local slot are reserved and ignored
[[allow]]
what   = "unread_input"
names  = [
          "local_data[19]", "local_data[20]", "local_data[21]", "local_data[22]", "local_data[23]",
          "local_data[24]", "local_data[25]", "local_data[26]", "local_data[27]", "local_data[28]",
          "local_data[29]", "local_data[51]", "local_data[52]", "local_data[53]", "local_data[54]",
          "local_data[55]", "local_data[56]", "local_data[57]", "local_data[58]", "local_data[59]",
          "local_data[60]", "local_data[61]", "local_data[83]", "local_data[84]", "local_data[85]",
          "local_data[86]", "local_data[87]", "local_data[88]", "local_data[89]", "local_data[90]",
          "local_data[91]", "local_data[92]", "local_data[93]", "local_data[115]",
          "local_data[116]", "local_data[117]", "local_data[118]", "local_data[119]",
          "local_data[120]", "local_data[121]", "local_data[122]", "local_data[123]",
          "local_data[124]", "local_data[125]", "local_data[147]", "local_data[148]",
          "local_data[149]", "local_data[150]", "local_data[151]", "local_data[152]",
          "local_data[153]", "local_data[154]", "local_data[155]", "local_data[156]",
          "local_data[157]", "local_data[179]", "local_data[180]", "local_data[181]",
          "local_data[182]", "local_data[183]", "local_data[184]", "local_data[185]",
          "local_data[186]", "local_data[187]", "local_data[188]", "local_data[189]",
          "local_data[211]", "local_data[212]", "local_data[213]", "local_data[214]",
          "local_data[215]", "local_data[216]", "local_data[217]", "local_data[218]",
          "local_data[219]", "local_data[220]", "local_data[221]", "local_data[243]",
          "local_data[244]", "local_data[245]", "local_data[246]", "local_data[247]",
          "local_data[248]", "local_data[249]", "local_data[250]", "local_data[251]",
          "local_data[252]", "local_data[253]"]
reason = "reserved bits 29:19 of each local slot, ignored by the interface specification (local input word)"

# Only slot 0 carries the record's tag; the tags of slots 1 to 7 are ignored
[[allow]]
what   = "unread_input"
names  = [
          "local_data[62]", "local_data[63]", "local_data[94]", "local_data[95]",
          "local_data[126]", "local_data[127]", "local_data[158]", "local_data[159]",
          "local_data[190]", "local_data[191]", "local_data[222]", "local_data[223]",
          "local_data[254]", "local_data[255]"]
reason = "tag bits 31:30 of local slots 1 to 7; the record's tag is slot 0's (interface specification, local input word)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_settings_source.request", "u_control.u_settings_sink.acknowledge",
          "u_control.u_status_source.request", "u_control.u_status_sink.acknowledge"]
reason = "handshake bits of the snapshot transfers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_settings_source.held", "u_control.u_status_source.held"]
reason = "held snapshots, loaded whole under an enable that follows the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in its own domain"

# ----------------------------------------------------------------------------
# Power: the full-occupancy workload, fed only where the chip's straps meet
# the five TopMetal2 pins of each rail at the die edge (three on the south
# edge, one mid-west, one mid-east; floorplan document, supply pins). Each
# point lies on the outer edge of its pin.
# ----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
sources.VDD = [["TopMetal2",  575.78,   0.00], ["TopMetal2", 1731.78,   0.00],
               ["TopMetal2", 2887.78,   0.00], ["TopMetal2",    0.00, 882.35],
               ["TopMetal2", 3490.56, 882.35]]
sources.VSS = [["TopMetal2",  592.78,   0.00], ["TopMetal2", 1748.78,   0.00],
               ["TopMetal2", 2904.78,   0.00], ["TopMetal2",    0.00, 865.35],
               ["TopMetal2", 3490.56, 865.35]]

# ----------------------------------------------------------------------------
# Faults of the BIST result path, each caught by the failing-SRAM run
# ----------------------------------------------------------------------------
[[fault]]
patch = "tests/cases/bist_compare_stuck_pass.patch"
fails = "bench:run/test=bist_faults"

[[fault]]
patch = "tests/cases/bist_fail_swapped.patch"
fails = "bench:run/test=bist_faults"

[[fault]]
patch = "tests/cases/bist_pass_ignores_fail.patch"
fails = "bench:run/test=bist_faults"
