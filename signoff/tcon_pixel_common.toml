# ----------------------------------------------------------------------
# tcon_pixel_common.toml   Settings shared by both releases
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into sixteen chains after placement"

# ----------------------------------------------------------------------
# Scan outputs in the functional mode
# ----------------------------------------------------------------------

# The chain ends carry functional register values that no receiver
# samples outside shift; the SDC keeps them timed within the period.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are word aligned, so the two byte-address bits are ignored"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register field maps read-data bits 31 to 28, which read as 0"

# ----------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.meta", "u_core_reset_pclk.u_sync.meta"]
modes  = ["func"]
reason = "the core reset is synchronized in the clk domain and, for the handshakes, in the pclk domain"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.u_sync.meta", "u_apb_reset_clk.u_sync.meta"]
modes  = ["func"]
reason = "the APB reset is synchronized in the pclk domain and, for the handshakes, in the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_access_ack_sync.d[0]", "u_apb_regs.u_cfg_ack_sync.d[0]",
          "u_cfg_cdc.u_access_req_sync.d[0]", "u_cfg_cdc.u_cfg_req_sync.d[0]"]
reason = "request and acknowledge levels of the two four-phase handshakes"

[[crossing]]
scheme = "qualified"
from   = ["cfg_hold"]
reason = "settings held by the APB side while the settings request is up; the core loads its shadow on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["access_hold"]
reason = "table and status payload held by the APB side while the access request is up; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["access_result"]
reason = "status snapshot held by the core until the request falls; the APB side loads prdata on the synchronized acknowledge"
