# =============================================================================
# cfec_top.toml  Sign-off configuration of the top level
# =============================================================================

include = "signoff/cfec_top.limits.toml"
design  = "designs/cfec_top.json"

[files]
synth = "build/cfec_top/synth/cfec_top.v"
def   = "build/cfec_top/final/cfec_top.def"
gds   = "build/cfec_top/final/cfec_top.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfec_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfec_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "cfec_lane"
lef  = "build/cfec_lane/views/cfec_lane.lef"
gds  = "build/cfec_lane/views/cfec_lane.gds"
lib  = { slow = "build/cfec_lane/views/cfec_lane_slow.lib", typical = "build/cfec_lane/views/cfec_lane_typical.lib", fast = "build/cfec_lane/views/cfec_lane_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Ports that the interface leaves unused
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["noc_rx0_data[226]", "noc_rx0_data[227]", "noc_rx0_data[228]", "noc_rx0_data[229]",
          "noc_rx0_data[230]", "noc_rx0_data[231]", "noc_rx0_data[232]", "noc_rx0_data[233]",
          "noc_rx0_data[234]", "noc_rx0_data[235]", "noc_rx0_data[236]", "noc_rx0_data[237]",
          "noc_rx0_data[238]", "noc_rx0_data[239]", "noc_rx0_data[240]", "noc_rx0_data[241]",
          "noc_rx0_data[242]", "noc_rx0_data[243]", "noc_rx0_data[244]", "noc_rx0_data[245]",
          "noc_rx0_data[246]", "noc_rx0_data[247]", "noc_rx0_data[248]", "noc_rx0_data[249]",
          "noc_rx0_data[250]", "noc_rx0_data[251]", "noc_rx0_data[252]", "noc_rx0_data[253]",
          "noc_rx0_data[254]", "noc_rx0_data[255]",
          "noc_rx1_data[226]", "noc_rx1_data[227]", "noc_rx1_data[228]", "noc_rx1_data[229]",
          "noc_rx1_data[230]", "noc_rx1_data[231]", "noc_rx1_data[232]", "noc_rx1_data[233]",
          "noc_rx1_data[234]", "noc_rx1_data[235]", "noc_rx1_data[236]", "noc_rx1_data[237]",
          "noc_rx1_data[238]", "noc_rx1_data[239]", "noc_rx1_data[240]", "noc_rx1_data[241]",
          "noc_rx1_data[242]", "noc_rx1_data[243]", "noc_rx1_data[244]", "noc_rx1_data[245]",
          "noc_rx1_data[246]", "noc_rx1_data[247]", "noc_rx1_data[248]", "noc_rx1_data[249]",
          "noc_rx1_data[250]", "noc_rx1_data[251]", "noc_rx1_data[252]", "noc_rx1_data[253]",
          "noc_rx1_data[254]", "noc_rx1_data[255]"]
reason = "bits 255:226 of a received NoC word are 0 (interface specification, section 2.1)"

[[allow]]
what   = "unread_input"
names  = ["noc_tx0_data[226]", "noc_tx0_data[227]", "noc_tx0_data[228]", "noc_tx0_data[229]",
          "noc_tx0_data[230]", "noc_tx0_data[231]", "noc_tx0_data[232]", "noc_tx0_data[233]",
          "noc_tx0_data[234]", "noc_tx0_data[235]", "noc_tx0_data[236]", "noc_tx0_data[237]",
          "noc_tx0_data[238]", "noc_tx0_data[239]", "noc_tx0_data[240]", "noc_tx0_data[241]",
          "noc_tx0_data[242]", "noc_tx0_data[243]", "noc_tx0_data[244]", "noc_tx0_data[245]",
          "noc_tx0_data[246]", "noc_tx0_data[247]", "noc_tx0_data[248]", "noc_tx0_data[249]",
          "noc_tx0_data[250]", "noc_tx0_data[251]", "noc_tx0_data[252]", "noc_tx0_data[253]",
          "noc_tx0_data[254]", "noc_tx0_data[255]",
          "noc_tx1_data[226]", "noc_tx1_data[227]", "noc_tx1_data[228]", "noc_tx1_data[229]",
          "noc_tx1_data[230]", "noc_tx1_data[231]", "noc_tx1_data[232]", "noc_tx1_data[233]",
          "noc_tx1_data[234]", "noc_tx1_data[235]", "noc_tx1_data[236]", "noc_tx1_data[237]",
          "noc_tx1_data[238]", "noc_tx1_data[239]", "noc_tx1_data[240]", "noc_tx1_data[241]",
          "noc_tx1_data[242]", "noc_tx1_data[243]", "noc_tx1_data[244]", "noc_tx1_data[245]",
          "noc_tx1_data[246]", "noc_tx1_data[247]", "noc_tx1_data[248]", "noc_tx1_data[249]",
          "noc_tx1_data[250]", "noc_tx1_data[251]", "noc_tx1_data[252]", "noc_tx1_data[253]",
          "noc_tx1_data[254]", "noc_tx1_data[255]"]
reason = "bits 255:226 of a NoC word to send are not read (interface specification, section 2.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
          "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
          "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and no writable field lies above bit 15 (interface specification, sections 3.1 and 4.2)"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request", "u_regs.acknowledge"]
reason = "register handshake: the request and acknowledge toggles, two flops on the far side"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_core_hresetn_sync.rst_n_meta", "u_core_hresetn_sync.rst_n_out"]
reason = "AHB reset into the core domain, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["g_group[*].u_reset_sync.rst_n_meta", "g_group[*].u_reset_sync.rst_n_out",
          "u_core_reset_sync.rst_n_meta", "u_core_reset_sync.rst_n_out",
          "u_hclk_core_reset_sync.rst_n_meta", "u_hclk_core_reset_sync.rst_n_out"]
reason = "core reset input, asserted asynchronously and released through each group's, the block's and the AHB side's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.write", "u_ahb_slave.write_data", "u_ahb_slave.haddr_q"]
to     = ["u_regs.request_write", "u_regs.request_data", "u_regs.request_address"]
reason = "held address and write data, taken on core_clk only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_word"]
to     = ["u_ahb_slave.hrdata"]
reason = "held read data, loaded on hclk only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
to     = ["g_group[*].u_lane.core_rst_n", "g_group[*].u_lane.rx_rst_n", "g_group[*].u_lane.tx_rst_n"]
reason = "asynchronous resets into the lanes' pins; each lane releases them through synchronizers of its own, which its own crossings check passes"
