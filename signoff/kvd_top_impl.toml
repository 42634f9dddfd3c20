# ============================================================================
# kvd_top_impl.toml    kvd_top implementation sign-off settings
# ============================================================================

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/kvd_top/results/asap7/kvd_top/base/1_2_yosys.v"
odb   = "build/kvd_top/eco/6_final.odb"
gds   = "build/kvd_top/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kvd_top_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/kvd_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kvd_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------

# CI points tile_views at views written from the placed tile (-D)
[vars]
tile_views = "build/kvd_tile/results"
workload   = "test=virus"

[[macro]]
name = "kvd_tile"
lef  = "$tile_views/kvd_tile.lef"
gds  = "build/kvd_tile/eco/6_final.gds"

[macro.lib]
slow    = "$tile_views/kvd_tile_slow.lib"
typical = "$tile_views/kvd_tile_typical.lib"
fast    = "$tile_views/kvd_tile_fast.lib"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every input is driven by a BUFx4 and every output drives 4 fF, the
# values of the tile's own constraints
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan ports carry data only in shift. In the functional modes they are
# bounded with a fifth of the core period.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.222]
output_ns = [0.0, 0.222]

# In shift the tester gets 40% of the 10 ns period on each side
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The streams keep their functional budgets in shift
[[timing.port]]
name      = "s_lat_*"
modes     = ["shift"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "s_wgt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "m_out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "kvd_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flip-flops after the floorplan, and the 17 chains are stitched through the tiles after global placement; four chains pass top flops before their tile, so a tile's scan inputs are fed by a top flop at layout and by nothing in synthesis, and they act only while scan_en is 1"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_out_tdata[96]", "m_out_tdata[97]", "m_out_tdata[98]", "m_out_tdata[99]", "m_out_tdata[100]", "m_out_tdata[101]",
          "m_out_tdata[102]", "m_out_tdata[103]", "m_out_tdata[104]", "m_out_tdata[105]", "m_out_tdata[106]", "m_out_tdata[107]",
          "m_out_tdata[108]", "m_out_tdata[109]", "m_out_tdata[110]", "m_out_tdata[111]", "m_out_tdata[112]", "m_out_tdata[113]",
          "m_out_tdata[114]", "m_out_tdata[115]", "m_out_tdata[116]", "m_out_tdata[117]", "m_out_tdata[118]", "m_out_tdata[119]",
          "m_out_tdata[120]", "m_out_tdata[121]", "m_out_tdata[122]", "m_out_tdata[123]", "m_out_tdata[124]", "m_out_tdata[125]",
          "m_out_tdata[126]", "m_out_tdata[127]"]
reason = "at COLUMNS = 3 an output beat carries two tiles in bits 95 to 0 and bits 127 to 96 are zero (engine specification, section 3.6)"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first_stage"]
reason = "core reset pin into its two-stage synchronizer u_core_reset_sync (engine specification, section 4.2)"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.first_stage"]
reason = "ring reset pin into its two-stage synchronizer u_ring_reset_sync (engine specification, section 4.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.mbist_enable", "u_ring_node.results_shown", "u_mbist_controller.mbist_state", "idle", "u_weight_ingress.weights_full", "framing_error"]
reason = "the configuration bit and the ring's results-shown flag into the core, and the Gray-coded MBIST state, idle, weights_loaded and sticky framing_error into the ring, each through its own kvd_sync (engine specification, section 4.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_lat_mbist_cmp_*.fail", "u_lat_mbist_cmp_*.fail_address", "u_lat_mbist_cmp_*.fail_element",
          "u_wgt_mbist_cmp_*.fail", "u_wgt_mbist_cmp_*.fail_address", "u_wgt_mbist_cmp_*.fail_element"]
to     = ["u_ring_node.chain"]
reason = "MBIST results are held once MBIST is done and captured only while the synchronized mbist_state reads done (engine specification, section 4.3)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The power virus drives the drop. Each net is fed at points on its own M9
# straps inside the footprint of each of its 20 um bump pads: 27 pads a net
# at a 50 um pitch in a checkerboard from 25 um off the lower-left corner,
# four straps under each pad and three points on each strap. The points are
# those that flow/top_floorplan.py writes for the 300 x 450 um outline.
# The power virus by default ([vars] workload); the ratio script gives the
# sustained workload as -D workload. Both runs print the compute phase,
# over which activity is counted.
[power]
workload = "$workload"
mode     = "func"
from_ns  = "compute_start_ns"
to_ns    = "compute_end_ns"
sources.VDD = [
  ["M9",  16.250,  18.000], ["M9",  16.250,  25.000], ["M9",  16.250,  32.000], ["M9",  21.250,  18.000],
  ["M9",  21.250,  25.000], ["M9",  21.250,  32.000], ["M9",  26.250,  18.000], ["M9",  26.250,  25.000],
  ["M9",  26.250,  32.000], ["M9",  31.250,  18.000], ["M9",  31.250,  25.000], ["M9",  31.250,  32.000],
  ["M9", 116.250,  18.000], ["M9", 116.250,  25.000], ["M9", 116.250,  32.000], ["M9", 121.250,  18.000],
  ["M9", 121.250,  25.000], ["M9", 121.250,  32.000], ["M9", 126.250,  18.000], ["M9", 126.250,  25.000],
  ["M9", 126.250,  32.000], ["M9", 131.250,  18.000], ["M9", 131.250,  25.000], ["M9", 131.250,  32.000],
  ["M9", 216.250,  18.000], ["M9", 216.250,  25.000], ["M9", 216.250,  32.000], ["M9", 221.250,  18.000],
  ["M9", 221.250,  25.000], ["M9", 221.250,  32.000], ["M9", 226.250,  18.000], ["M9", 226.250,  25.000],
  ["M9", 226.250,  32.000], ["M9", 231.250,  18.000], ["M9", 231.250,  25.000], ["M9", 231.250,  32.000],
  ["M9",  66.250,  68.000], ["M9",  66.250,  75.000], ["M9",  66.250,  82.000], ["M9",  71.250,  68.000],
  ["M9",  71.250,  75.000], ["M9",  71.250,  82.000], ["M9",  76.250,  68.000], ["M9",  76.250,  75.000],
  ["M9",  76.250,  82.000], ["M9",  81.250,  68.000], ["M9",  81.250,  75.000], ["M9",  81.250,  82.000],
  ["M9", 166.250,  68.000], ["M9", 166.250,  75.000], ["M9", 166.250,  82.000], ["M9", 171.250,  68.000],
  ["M9", 171.250,  75.000], ["M9", 171.250,  82.000], ["M9", 176.250,  68.000], ["M9", 176.250,  75.000],
  ["M9", 176.250,  82.000], ["M9", 181.250,  68.000], ["M9", 181.250,  75.000], ["M9", 181.250,  82.000],
  ["M9", 266.250,  68.000], ["M9", 266.250,  75.000], ["M9", 266.250,  82.000], ["M9", 271.250,  68.000],
  ["M9", 271.250,  75.000], ["M9", 271.250,  82.000], ["M9", 276.250,  68.000], ["M9", 276.250,  75.000],
  ["M9", 276.250,  82.000], ["M9", 281.250,  68.000], ["M9", 281.250,  75.000], ["M9", 281.250,  82.000],
  ["M9",  16.250, 118.000], ["M9",  16.250, 125.000], ["M9",  16.250, 132.000], ["M9",  21.250, 118.000],
  ["M9",  21.250, 125.000], ["M9",  21.250, 132.000], ["M9",  26.250, 118.000], ["M9",  26.250, 125.000],
  ["M9",  26.250, 132.000], ["M9",  31.250, 118.000], ["M9",  31.250, 125.000], ["M9",  31.250, 132.000],
  ["M9", 116.250, 118.000], ["M9", 116.250, 125.000], ["M9", 116.250, 132.000], ["M9", 121.250, 118.000],
  ["M9", 121.250, 125.000], ["M9", 121.250, 132.000], ["M9", 126.250, 118.000], ["M9", 126.250, 125.000],
  ["M9", 126.250, 132.000], ["M9", 131.250, 118.000], ["M9", 131.250, 125.000], ["M9", 131.250, 132.000],
  ["M9", 216.250, 118.000], ["M9", 216.250, 125.000], ["M9", 216.250, 132.000], ["M9", 221.250, 118.000],
  ["M9", 221.250, 125.000], ["M9", 221.250, 132.000], ["M9", 226.250, 118.000], ["M9", 226.250, 125.000],
  ["M9", 226.250, 132.000], ["M9", 231.250, 118.000], ["M9", 231.250, 125.000], ["M9", 231.250, 132.000],
  ["M9",  66.250, 168.000], ["M9",  66.250, 175.000], ["M9",  66.250, 182.000], ["M9",  71.250, 168.000],
  ["M9",  71.250, 175.000], ["M9",  71.250, 182.000], ["M9",  76.250, 168.000], ["M9",  76.250, 175.000],
  ["M9",  76.250, 182.000], ["M9",  81.250, 168.000], ["M9",  81.250, 175.000], ["M9",  81.250, 182.000],
  ["M9", 166.250, 168.000], ["M9", 166.250, 175.000], ["M9", 166.250, 182.000], ["M9", 171.250, 168.000],
  ["M9", 171.250, 175.000], ["M9", 171.250, 182.000], ["M9", 176.250, 168.000], ["M9", 176.250, 175.000],
  ["M9", 176.250, 182.000], ["M9", 181.250, 168.000], ["M9", 181.250, 175.000], ["M9", 181.250, 182.000],
  ["M9", 266.250, 168.000], ["M9", 266.250, 175.000], ["M9", 266.250, 182.000], ["M9", 271.250, 168.000],
  ["M9", 271.250, 175.000], ["M9", 271.250, 182.000], ["M9", 276.250, 168.000], ["M9", 276.250, 175.000],
  ["M9", 276.250, 182.000], ["M9", 281.250, 168.000], ["M9", 281.250, 175.000], ["M9", 281.250, 182.000],
  ["M9",  16.250, 218.000], ["M9",  16.250, 225.000], ["M9",  16.250, 232.000], ["M9",  21.250, 218.000],
  ["M9",  21.250, 225.000], ["M9",  21.250, 232.000], ["M9",  26.250, 218.000], ["M9",  26.250, 225.000],
  ["M9",  26.250, 232.000], ["M9",  31.250, 218.000], ["M9",  31.250, 225.000], ["M9",  31.250, 232.000],
  ["M9", 116.250, 218.000], ["M9", 116.250, 225.000], ["M9", 116.250, 232.000], ["M9", 121.250, 218.000],
  ["M9", 121.250, 225.000], ["M9", 121.250, 232.000], ["M9", 126.250, 218.000], ["M9", 126.250, 225.000],
  ["M9", 126.250, 232.000], ["M9", 131.250, 218.000], ["M9", 131.250, 225.000], ["M9", 131.250, 232.000],
  ["M9", 216.250, 218.000], ["M9", 216.250, 225.000], ["M9", 216.250, 232.000], ["M9", 221.250, 218.000],
  ["M9", 221.250, 225.000], ["M9", 221.250, 232.000], ["M9", 226.250, 218.000], ["M9", 226.250, 225.000],
  ["M9", 226.250, 232.000], ["M9", 231.250, 218.000], ["M9", 231.250, 225.000], ["M9", 231.250, 232.000],
  ["M9",  66.250, 268.000], ["M9",  66.250, 275.000], ["M9",  66.250, 282.000], ["M9",  71.250, 268.000],
  ["M9",  71.250, 275.000], ["M9",  71.250, 282.000], ["M9",  76.250, 268.000], ["M9",  76.250, 275.000],
  ["M9",  76.250, 282.000], ["M9",  81.250, 268.000], ["M9",  81.250, 275.000], ["M9",  81.250, 282.000],
  ["M9", 166.250, 268.000], ["M9", 166.250, 275.000], ["M9", 166.250, 282.000], ["M9", 171.250, 268.000],
  ["M9", 171.250, 275.000], ["M9", 171.250, 282.000], ["M9", 176.250, 268.000], ["M9", 176.250, 275.000],
  ["M9", 176.250, 282.000], ["M9", 181.250, 268.000], ["M9", 181.250, 275.000], ["M9", 181.250, 282.000],
  ["M9", 266.250, 268.000], ["M9", 266.250, 275.000], ["M9", 266.250, 282.000], ["M9", 271.250, 268.000],
  ["M9", 271.250, 275.000], ["M9", 271.250, 282.000], ["M9", 276.250, 268.000], ["M9", 276.250, 275.000],
  ["M9", 276.250, 282.000], ["M9", 281.250, 268.000], ["M9", 281.250, 275.000], ["M9", 281.250, 282.000],
  ["M9",  16.250, 318.000], ["M9",  16.250, 325.000], ["M9",  16.250, 332.000], ["M9",  21.250, 318.000],
  ["M9",  21.250, 325.000], ["M9",  21.250, 332.000], ["M9",  26.250, 318.000], ["M9",  26.250, 325.000],
  ["M9",  26.250, 332.000], ["M9",  31.250, 318.000], ["M9",  31.250, 325.000], ["M9",  31.250, 332.000],
  ["M9", 116.250, 318.000], ["M9", 116.250, 325.000], ["M9", 116.250, 332.000], ["M9", 121.250, 318.000],
  ["M9", 121.250, 325.000], ["M9", 121.250, 332.000], ["M9", 126.250, 318.000], ["M9", 126.250, 325.000],
  ["M9", 126.250, 332.000], ["M9", 131.250, 318.000], ["M9", 131.250, 325.000], ["M9", 131.250, 332.000],
  ["M9", 216.250, 318.000], ["M9", 216.250, 325.000], ["M9", 216.250, 332.000], ["M9", 221.250, 318.000],
  ["M9", 221.250, 325.000], ["M9", 221.250, 332.000], ["M9", 226.250, 318.000], ["M9", 226.250, 325.000],
  ["M9", 226.250, 332.000], ["M9", 231.250, 318.000], ["M9", 231.250, 325.000], ["M9", 231.250, 332.000],
  ["M9",  66.250, 368.000], ["M9",  66.250, 375.000], ["M9",  66.250, 382.000], ["M9",  71.250, 368.000],
  ["M9",  71.250, 375.000], ["M9",  71.250, 382.000], ["M9",  76.250, 368.000], ["M9",  76.250, 375.000],
  ["M9",  76.250, 382.000], ["M9",  81.250, 368.000], ["M9",  81.250, 375.000], ["M9",  81.250, 382.000],
  ["M9", 166.250, 368.000], ["M9", 166.250, 375.000], ["M9", 166.250, 382.000], ["M9", 171.250, 368.000],
  ["M9", 171.250, 375.000], ["M9", 171.250, 382.000], ["M9", 176.250, 368.000], ["M9", 176.250, 375.000],
  ["M9", 176.250, 382.000], ["M9", 181.250, 368.000], ["M9", 181.250, 375.000], ["M9", 181.250, 382.000],
  ["M9", 266.250, 368.000], ["M9", 266.250, 375.000], ["M9", 266.250, 382.000], ["M9", 271.250, 368.000],
  ["M9", 271.250, 375.000], ["M9", 271.250, 382.000], ["M9", 276.250, 368.000], ["M9", 276.250, 375.000],
  ["M9", 276.250, 382.000], ["M9", 281.250, 368.000], ["M9", 281.250, 375.000], ["M9", 281.250, 382.000],
  ["M9",  16.250, 418.000], ["M9",  16.250, 425.000], ["M9",  16.250, 432.000], ["M9",  21.250, 418.000],
  ["M9",  21.250, 425.000], ["M9",  21.250, 432.000], ["M9",  26.250, 418.000], ["M9",  26.250, 425.000],
  ["M9",  26.250, 432.000], ["M9",  31.250, 418.000], ["M9",  31.250, 425.000], ["M9",  31.250, 432.000],
  ["M9", 116.250, 418.000], ["M9", 116.250, 425.000], ["M9", 116.250, 432.000], ["M9", 121.250, 418.000],
  ["M9", 121.250, 425.000], ["M9", 121.250, 432.000], ["M9", 126.250, 418.000], ["M9", 126.250, 425.000],
  ["M9", 126.250, 432.000], ["M9", 131.250, 418.000], ["M9", 131.250, 425.000], ["M9", 131.250, 432.000],
  ["M9", 216.250, 418.000], ["M9", 216.250, 425.000], ["M9", 216.250, 432.000], ["M9", 221.250, 418.000],
  ["M9", 221.250, 425.000], ["M9", 221.250, 432.000], ["M9", 226.250, 418.000], ["M9", 226.250, 425.000],
  ["M9", 226.250, 432.000], ["M9", 231.250, 418.000], ["M9", 231.250, 425.000], ["M9", 231.250, 432.000],
]
sources.VSS = [
  ["M9",  68.750,  18.000], ["M9",  68.750,  25.000], ["M9",  68.750,  32.000], ["M9",  73.750,  18.000],
  ["M9",  73.750,  25.000], ["M9",  73.750,  32.000], ["M9",  78.750,  18.000], ["M9",  78.750,  25.000],
  ["M9",  78.750,  32.000], ["M9",  83.750,  18.000], ["M9",  83.750,  25.000], ["M9",  83.750,  32.000],
  ["M9", 168.750,  18.000], ["M9", 168.750,  25.000], ["M9", 168.750,  32.000], ["M9", 173.750,  18.000],
  ["M9", 173.750,  25.000], ["M9", 173.750,  32.000], ["M9", 178.750,  18.000], ["M9", 178.750,  25.000],
  ["M9", 178.750,  32.000], ["M9", 183.750,  18.000], ["M9", 183.750,  25.000], ["M9", 183.750,  32.000],
  ["M9", 268.750,  18.000], ["M9", 268.750,  25.000], ["M9", 268.750,  32.000], ["M9", 273.750,  18.000],
  ["M9", 273.750,  25.000], ["M9", 273.750,  32.000], ["M9", 278.750,  18.000], ["M9", 278.750,  25.000],
  ["M9", 278.750,  32.000], ["M9", 283.750,  18.000], ["M9", 283.750,  25.000], ["M9", 283.750,  32.000],
  ["M9",  18.750,  68.000], ["M9",  18.750,  75.000], ["M9",  18.750,  82.000], ["M9",  23.750,  68.000],
  ["M9",  23.750,  75.000], ["M9",  23.750,  82.000], ["M9",  28.750,  68.000], ["M9",  28.750,  75.000],
  ["M9",  28.750,  82.000], ["M9",  33.750,  68.000], ["M9",  33.750,  75.000], ["M9",  33.750,  82.000],
  ["M9", 118.750,  68.000], ["M9", 118.750,  75.000], ["M9", 118.750,  82.000], ["M9", 123.750,  68.000],
  ["M9", 123.750,  75.000], ["M9", 123.750,  82.000], ["M9", 128.750,  68.000], ["M9", 128.750,  75.000],
  ["M9", 128.750,  82.000], ["M9", 133.750,  68.000], ["M9", 133.750,  75.000], ["M9", 133.750,  82.000],
  ["M9", 218.750,  68.000], ["M9", 218.750,  75.000], ["M9", 218.750,  82.000], ["M9", 223.750,  68.000],
  ["M9", 223.750,  75.000], ["M9", 223.750,  82.000], ["M9", 228.750,  68.000], ["M9", 228.750,  75.000],
  ["M9", 228.750,  82.000], ["M9", 233.750,  68.000], ["M9", 233.750,  75.000], ["M9", 233.750,  82.000],
  ["M9",  68.750, 118.000], ["M9",  68.750, 125.000], ["M9",  68.750, 132.000], ["M9",  73.750, 118.000],
  ["M9",  73.750, 125.000], ["M9",  73.750, 132.000], ["M9",  78.750, 118.000], ["M9",  78.750, 125.000],
  ["M9",  78.750, 132.000], ["M9",  83.750, 118.000], ["M9",  83.750, 125.000], ["M9",  83.750, 132.000],
  ["M9", 168.750, 118.000], ["M9", 168.750, 125.000], ["M9", 168.750, 132.000], ["M9", 173.750, 118.000],
  ["M9", 173.750, 125.000], ["M9", 173.750, 132.000], ["M9", 178.750, 118.000], ["M9", 178.750, 125.000],
  ["M9", 178.750, 132.000], ["M9", 183.750, 118.000], ["M9", 183.750, 125.000], ["M9", 183.750, 132.000],
  ["M9", 268.750, 118.000], ["M9", 268.750, 125.000], ["M9", 268.750, 132.000], ["M9", 273.750, 118.000],
  ["M9", 273.750, 125.000], ["M9", 273.750, 132.000], ["M9", 278.750, 118.000], ["M9", 278.750, 125.000],
  ["M9", 278.750, 132.000], ["M9", 283.750, 118.000], ["M9", 283.750, 125.000], ["M9", 283.750, 132.000],
  ["M9",  18.750, 168.000], ["M9",  18.750, 175.000], ["M9",  18.750, 182.000], ["M9",  23.750, 168.000],
  ["M9",  23.750, 175.000], ["M9",  23.750, 182.000], ["M9",  28.750, 168.000], ["M9",  28.750, 175.000],
  ["M9",  28.750, 182.000], ["M9",  33.750, 168.000], ["M9",  33.750, 175.000], ["M9",  33.750, 182.000],
  ["M9", 118.750, 168.000], ["M9", 118.750, 175.000], ["M9", 118.750, 182.000], ["M9", 123.750, 168.000],
  ["M9", 123.750, 175.000], ["M9", 123.750, 182.000], ["M9", 128.750, 168.000], ["M9", 128.750, 175.000],
  ["M9", 128.750, 182.000], ["M9", 133.750, 168.000], ["M9", 133.750, 175.000], ["M9", 133.750, 182.000],
  ["M9", 218.750, 168.000], ["M9", 218.750, 175.000], ["M9", 218.750, 182.000], ["M9", 223.750, 168.000],
  ["M9", 223.750, 175.000], ["M9", 223.750, 182.000], ["M9", 228.750, 168.000], ["M9", 228.750, 175.000],
  ["M9", 228.750, 182.000], ["M9", 233.750, 168.000], ["M9", 233.750, 175.000], ["M9", 233.750, 182.000],
  ["M9",  68.750, 218.000], ["M9",  68.750, 225.000], ["M9",  68.750, 232.000], ["M9",  73.750, 218.000],
  ["M9",  73.750, 225.000], ["M9",  73.750, 232.000], ["M9",  78.750, 218.000], ["M9",  78.750, 225.000],
  ["M9",  78.750, 232.000], ["M9",  83.750, 218.000], ["M9",  83.750, 225.000], ["M9",  83.750, 232.000],
  ["M9", 168.750, 218.000], ["M9", 168.750, 225.000], ["M9", 168.750, 232.000], ["M9", 173.750, 218.000],
  ["M9", 173.750, 225.000], ["M9", 173.750, 232.000], ["M9", 178.750, 218.000], ["M9", 178.750, 225.000],
  ["M9", 178.750, 232.000], ["M9", 183.750, 218.000], ["M9", 183.750, 225.000], ["M9", 183.750, 232.000],
  ["M9", 268.750, 218.000], ["M9", 268.750, 225.000], ["M9", 268.750, 232.000], ["M9", 273.750, 218.000],
  ["M9", 273.750, 225.000], ["M9", 273.750, 232.000], ["M9", 278.750, 218.000], ["M9", 278.750, 225.000],
  ["M9", 278.750, 232.000], ["M9", 283.750, 218.000], ["M9", 283.750, 225.000], ["M9", 283.750, 232.000],
  ["M9",  18.750, 268.000], ["M9",  18.750, 275.000], ["M9",  18.750, 282.000], ["M9",  23.750, 268.000],
  ["M9",  23.750, 275.000], ["M9",  23.750, 282.000], ["M9",  28.750, 268.000], ["M9",  28.750, 275.000],
  ["M9",  28.750, 282.000], ["M9",  33.750, 268.000], ["M9",  33.750, 275.000], ["M9",  33.750, 282.000],
  ["M9", 118.750, 268.000], ["M9", 118.750, 275.000], ["M9", 118.750, 282.000], ["M9", 123.750, 268.000],
  ["M9", 123.750, 275.000], ["M9", 123.750, 282.000], ["M9", 128.750, 268.000], ["M9", 128.750, 275.000],
  ["M9", 128.750, 282.000], ["M9", 133.750, 268.000], ["M9", 133.750, 275.000], ["M9", 133.750, 282.000],
  ["M9", 218.750, 268.000], ["M9", 218.750, 275.000], ["M9", 218.750, 282.000], ["M9", 223.750, 268.000],
  ["M9", 223.750, 275.000], ["M9", 223.750, 282.000], ["M9", 228.750, 268.000], ["M9", 228.750, 275.000],
  ["M9", 228.750, 282.000], ["M9", 233.750, 268.000], ["M9", 233.750, 275.000], ["M9", 233.750, 282.000],
  ["M9",  68.750, 318.000], ["M9",  68.750, 325.000], ["M9",  68.750, 332.000], ["M9",  73.750, 318.000],
  ["M9",  73.750, 325.000], ["M9",  73.750, 332.000], ["M9",  78.750, 318.000], ["M9",  78.750, 325.000],
  ["M9",  78.750, 332.000], ["M9",  83.750, 318.000], ["M9",  83.750, 325.000], ["M9",  83.750, 332.000],
  ["M9", 168.750, 318.000], ["M9", 168.750, 325.000], ["M9", 168.750, 332.000], ["M9", 173.750, 318.000],
  ["M9", 173.750, 325.000], ["M9", 173.750, 332.000], ["M9", 178.750, 318.000], ["M9", 178.750, 325.000],
  ["M9", 178.750, 332.000], ["M9", 183.750, 318.000], ["M9", 183.750, 325.000], ["M9", 183.750, 332.000],
  ["M9", 268.750, 318.000], ["M9", 268.750, 325.000], ["M9", 268.750, 332.000], ["M9", 273.750, 318.000],
  ["M9", 273.750, 325.000], ["M9", 273.750, 332.000], ["M9", 278.750, 318.000], ["M9", 278.750, 325.000],
  ["M9", 278.750, 332.000], ["M9", 283.750, 318.000], ["M9", 283.750, 325.000], ["M9", 283.750, 332.000],
  ["M9",  18.750, 368.000], ["M9",  18.750, 375.000], ["M9",  18.750, 382.000], ["M9",  23.750, 368.000],
  ["M9",  23.750, 375.000], ["M9",  23.750, 382.000], ["M9",  28.750, 368.000], ["M9",  28.750, 375.000],
  ["M9",  28.750, 382.000], ["M9",  33.750, 368.000], ["M9",  33.750, 375.000], ["M9",  33.750, 382.000],
  ["M9", 118.750, 368.000], ["M9", 118.750, 375.000], ["M9", 118.750, 382.000], ["M9", 123.750, 368.000],
  ["M9", 123.750, 375.000], ["M9", 123.750, 382.000], ["M9", 128.750, 368.000], ["M9", 128.750, 375.000],
  ["M9", 128.750, 382.000], ["M9", 133.750, 368.000], ["M9", 133.750, 375.000], ["M9", 133.750, 382.000],
  ["M9", 218.750, 368.000], ["M9", 218.750, 375.000], ["M9", 218.750, 382.000], ["M9", 223.750, 368.000],
  ["M9", 223.750, 375.000], ["M9", 223.750, 382.000], ["M9", 228.750, 368.000], ["M9", 228.750, 375.000],
  ["M9", 228.750, 382.000], ["M9", 233.750, 368.000], ["M9", 233.750, 375.000], ["M9", 233.750, 382.000],
  ["M9",  68.750, 418.000], ["M9",  68.750, 425.000], ["M9",  68.750, 432.000], ["M9",  73.750, 418.000],
  ["M9",  73.750, 425.000], ["M9",  73.750, 432.000], ["M9",  78.750, 418.000], ["M9",  78.750, 425.000],
  ["M9",  78.750, 432.000], ["M9",  83.750, 418.000], ["M9",  83.750, 425.000], ["M9",  83.750, 432.000],
  ["M9", 168.750, 418.000], ["M9", 168.750, 425.000], ["M9", 168.750, 432.000], ["M9", 173.750, 418.000],
  ["M9", 173.750, 425.000], ["M9", 173.750, 432.000], ["M9", 178.750, 418.000], ["M9", 178.750, 425.000],
  ["M9", 178.750, 432.000], ["M9", 183.750, 418.000], ["M9", 183.750, 425.000], ["M9", 183.750, 432.000],
  ["M9", 268.750, 418.000], ["M9", 268.750, 425.000], ["M9", 268.750, 432.000], ["M9", 273.750, 418.000],
  ["M9", 273.750, 425.000], ["M9", 273.750, 432.000], ["M9", 278.750, 418.000], ["M9", 278.750, 425.000],
  ["M9", 278.750, 432.000], ["M9", 283.750, 418.000], ["M9", 283.750, 425.000], ["M9", 283.750, 432.000],
]
