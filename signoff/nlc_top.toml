# ============================================================================
# nlc_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/nlc_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/nlc_top/1_synth.v"
odb   = "build/nlc_top/6_final.odb"
gds   = "build/nlc_top/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/nlc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nlc_top.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Scan ports are static in func mode and timed at the shift budget.
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "nlc_tile"
lef  = "build/nlc_tile/views/nlc_tile.lef"
gds  = "build/nlc_tile/6_final.gds"
lib  = { slow = "build/nlc_tile/views/nlc_tile_ss.lib", typical = "build/nlc_tile/views/nlc_tile_tt.lib", fast = "build/nlc_tile/views/nlc_tile_ff.lib" }

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["smp_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_slave.u_ring_frame.write_request_reg", "u_ring_slave.u_config.write_acknowledge_reg",
          "u_ring_slave.refresh_request_reg", "u_ring_slave.refresh_acknowledge_reg", "smp_rst_n_sync_reg"]
reason = "write and refresh requests and acknowledges of the four-phase handshakes, and the smp_clk reset seen by the ring side, each through nlc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_slave.u_config.write_value*", "u_ring_slave.u_config.write_tap*",
          "u_ring_slave.u_config.write_ctrl_reg", "u_ring_slave.u_config.write_delay_reg",
          "u_ring_slave.u_config.write_step_reg", "u_ring_slave.snapshot_*"]
reason = "a write's address and value stay held in the ring domain until its acknowledge returns, and the snapshots stay held in the smp_clk domain until the refresh acknowledge returns; each is taken on its synchronized request or acknowledge"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"
