# =============================================================================
# cfec_top.toml  Sign-off configuration of the top level
# =============================================================================

include = "signoff/cfec_top.limits.toml"
design  = "designs/$bench.json"
patience = 3                 # the top is flat at 300,000 cells: every tool gets three times its time-out

# The bench holds twelve runs at most, so the runs of REPLAY_FORCE and
# REPLAY_TIMEOUT 0 stand in a design file of their own. Its bench check runs
# with -D bench=cfec_top_runs, and it counts for coverage and mutants as an
# extra bench.
[vars]
bench = "cfec_top"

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

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------

# The specification's assumed bump array (section 11.2), each bump a 25 um
# pad on the M9 straps of its net. Generated by scripts/bump_sources.py from
# the routed top's LEF (make bump-sources).
[power]
sources.VDD = [["M9", 21.6, 16.667], ["M9", 21.6, 25.0], ["M9", 21.6, 33.333], ["M9", 21.6, 66.667], ["M9", 21.6, 75.0], ["M9", 21.6, 83.333], ["M9", 21.6, 116.667], ["M9", 21.6, 125.0], ["M9", 21.6, 133.333], ["M9", 32.4, 16.667], ["M9", 32.4, 25.0], ["M9", 32.4, 33.333], ["M9", 32.4, 66.667], ["M9", 32.4, 75.0], ["M9", 32.4, 83.333], ["M9", 32.4, 116.667], ["M9", 32.4, 125.0], ["M9", 32.4, 133.333], ["M9", 64.8, 16.667], ["M9", 64.8, 25.0], ["M9", 64.8, 33.333], ["M9", 64.8, 66.667], ["M9", 64.8, 75.0], ["M9", 64.8, 83.333], ["M9", 64.8, 116.667], ["M9", 64.8, 125.0], ["M9", 64.8, 133.333], ["M9", 75.6, 16.667], ["M9", 75.6, 25.0], ["M9", 75.6, 33.333], ["M9", 75.6, 66.667], ["M9", 75.6, 75.0], ["M9", 75.6, 83.333], ["M9", 75.6, 116.667], ["M9", 75.6, 125.0], ["M9", 75.6, 133.333], ["M9", 86.4, 16.667], ["M9", 86.4, 25.0], ["M9", 86.4, 33.333], ["M9", 86.4, 66.667], ["M9", 86.4, 75.0], ["M9", 86.4, 83.333], ["M9", 86.4, 116.667], ["M9", 86.4, 125.0], ["M9", 86.4, 133.333], ["M9", 118.8, 16.667], ["M9", 118.8, 25.0], ["M9", 118.8, 33.333], ["M9", 118.8, 66.667], ["M9", 118.8, 75.0], ["M9", 118.8, 83.333], ["M9", 118.8, 116.667], ["M9", 118.8, 125.0], ["M9", 118.8, 133.333], ["M9", 129.6, 16.667], ["M9", 129.6, 25.0], ["M9", 129.6, 33.333], ["M9", 129.6, 66.667], ["M9", 129.6, 75.0], ["M9", 129.6, 83.333], ["M9", 129.6, 116.667], ["M9", 129.6, 125.0], ["M9", 129.6, 133.333], ["M9", 162.0, 16.667], ["M9", 162.0, 25.0], ["M9", 162.0, 33.333], ["M9", 162.0, 66.667], ["M9", 162.0, 75.0], ["M9", 162.0, 83.333], ["M9", 162.0, 116.667], ["M9", 162.0, 125.0], ["M9", 162.0, 133.333], ["M9", 172.8, 16.667], ["M9", 172.8, 25.0], ["M9", 172.8, 33.333], ["M9", 172.8, 66.667], ["M9", 172.8, 75.0], ["M9", 172.8, 83.333], ["M9", 172.8, 116.667], ["M9", 172.8, 125.0], ["M9", 172.8, 133.333], ["M9", 183.6, 16.667], ["M9", 183.6, 25.0], ["M9", 183.6, 33.333], ["M9", 183.6, 66.667], ["M9", 183.6, 75.0], ["M9", 183.6, 83.333], ["M9", 183.6, 116.667], ["M9", 183.6, 125.0], ["M9", 183.6, 133.333], ["M9", 216.0, 16.667], ["M9", 216.0, 25.0], ["M9", 216.0, 33.333], ["M9", 216.0, 66.667], ["M9", 216.0, 75.0], ["M9", 216.0, 83.333], ["M9", 216.0, 116.667], ["M9", 216.0, 125.0], ["M9", 216.0, 133.333], ["M9", 226.8, 16.667], ["M9", 226.8, 25.0], ["M9", 226.8, 33.333], ["M9", 226.8, 66.667], ["M9", 226.8, 75.0], ["M9", 226.8, 83.333], ["M9", 226.8, 116.667], ["M9", 226.8, 125.0], ["M9", 226.8, 133.333], ["M9", 237.6, 16.667], ["M9", 237.6, 25.0], ["M9", 237.6, 33.333], ["M9", 237.6, 66.667], ["M9", 237.6, 75.0], ["M9", 237.6, 83.333], ["M9", 237.6, 116.667], ["M9", 237.6, 125.0], ["M9", 237.6, 133.333], ["M9", 270.0, 16.667], ["M9", 270.0, 25.0], ["M9", 270.0, 33.333], ["M9", 270.0, 66.667], ["M9", 270.0, 75.0], ["M9", 270.0, 83.333], ["M9", 270.0, 116.667], ["M9", 270.0, 125.0], ["M9", 270.0, 133.333], ["M9", 280.8, 16.667], ["M9", 280.8, 25.0], ["M9", 280.8, 33.333], ["M9", 280.8, 66.667], ["M9", 280.8, 75.0], ["M9", 280.8, 83.333], ["M9", 280.8, 116.667], ["M9", 280.8, 125.0], ["M9", 280.8, 133.333], ["M9", 313.2, 16.667], ["M9", 313.2, 25.0], ["M9", 313.2, 33.333], ["M9", 313.2, 66.667], ["M9", 313.2, 75.0], ["M9", 313.2, 83.333], ["M9", 313.2, 116.667], ["M9", 313.2, 125.0], ["M9", 313.2, 133.333], ["M9", 324.0, 16.667], ["M9", 324.0, 25.0], ["M9", 324.0, 33.333], ["M9", 324.0, 66.667], ["M9", 324.0, 75.0], ["M9", 324.0, 83.333], ["M9", 324.0, 116.667], ["M9", 324.0, 125.0], ["M9", 324.0, 133.333], ["M9", 334.8, 16.667], ["M9", 334.8, 25.0], ["M9", 334.8, 33.333], ["M9", 334.8, 66.667], ["M9", 334.8, 75.0], ["M9", 334.8, 83.333], ["M9", 334.8, 116.667], ["M9", 334.8, 125.0], ["M9", 334.8, 133.333], ["M9", 367.2, 16.667], ["M9", 367.2, 25.0], ["M9", 367.2, 33.333], ["M9", 367.2, 66.667], ["M9", 367.2, 75.0], ["M9", 367.2, 83.333], ["M9", 367.2, 116.667], ["M9", 367.2, 125.0], ["M9", 367.2, 133.333], ["M9", 378.0, 16.667], ["M9", 378.0, 25.0], ["M9", 378.0, 33.333], ["M9", 378.0, 66.667], ["M9", 378.0, 75.0], ["M9", 378.0, 83.333], ["M9", 378.0, 116.667], ["M9", 378.0, 125.0], ["M9", 378.0, 133.333], ["M9", 421.2, 16.667], ["M9", 421.2, 25.0], ["M9", 421.2, 33.333], ["M9", 421.2, 66.667], ["M9", 421.2, 75.0], ["M9", 421.2, 83.333], ["M9", 421.2, 116.667], ["M9", 421.2, 125.0], ["M9", 421.2, 133.333], ["M9", 432.0, 16.667], ["M9", 432.0, 25.0], ["M9", 432.0, 33.333], ["M9", 432.0, 66.667], ["M9", 432.0, 75.0], ["M9", 432.0, 83.333], ["M9", 432.0, 116.667], ["M9", 432.0, 125.0], ["M9", 432.0, 133.333], ["M9", 464.4, 16.667], ["M9", 464.4, 25.0], ["M9", 464.4, 33.333], ["M9", 464.4, 66.667], ["M9", 464.4, 75.0], ["M9", 464.4, 83.333], ["M9", 464.4, 116.667], ["M9", 464.4, 125.0], ["M9", 464.4, 133.333], ["M9", 475.2, 16.667], ["M9", 475.2, 25.0], ["M9", 475.2, 33.333], ["M9", 475.2, 66.667], ["M9", 475.2, 75.0], ["M9", 475.2, 83.333], ["M9", 475.2, 116.667], ["M9", 475.2, 125.0], ["M9", 475.2, 133.333], ["M9", 486.0, 16.667], ["M9", 486.0, 25.0], ["M9", 486.0, 33.333], ["M9", 486.0, 66.667], ["M9", 486.0, 75.0], ["M9", 486.0, 83.333], ["M9", 486.0, 116.667], ["M9", 486.0, 125.0], ["M9", 486.0, 133.333], ["M9", 518.4, 16.667], ["M9", 518.4, 25.0], ["M9", 518.4, 33.333], ["M9", 518.4, 66.667], ["M9", 518.4, 75.0], ["M9", 518.4, 83.333], ["M9", 518.4, 116.667], ["M9", 518.4, 125.0], ["M9", 518.4, 133.333], ["M9", 529.2, 16.667], ["M9", 529.2, 25.0], ["M9", 529.2, 33.333], ["M9", 529.2, 66.667], ["M9", 529.2, 75.0], ["M9", 529.2, 83.333], ["M9", 529.2, 116.667], ["M9", 529.2, 125.0], ["M9", 529.2, 133.333], ["M9", 561.6, 16.667], ["M9", 561.6, 25.0], ["M9", 561.6, 33.333], ["M9", 561.6, 66.667], ["M9", 561.6, 75.0], ["M9", 561.6, 83.333], ["M9", 561.6, 116.667], ["M9", 561.6, 125.0], ["M9", 561.6, 133.333], ["M9", 572.4, 16.667], ["M9", 572.4, 25.0], ["M9", 572.4, 33.333], ["M9", 572.4, 66.667], ["M9", 572.4, 75.0], ["M9", 572.4, 83.333], ["M9", 572.4, 116.667], ["M9", 572.4, 125.0], ["M9", 572.4, 133.333], ["M9", 583.2, 16.667], ["M9", 583.2, 25.0], ["M9", 583.2, 33.333], ["M9", 583.2, 66.667], ["M9", 583.2, 75.0], ["M9", 583.2, 83.333], ["M9", 583.2, 116.667], ["M9", 583.2, 125.0], ["M9", 583.2, 133.333], ["M9", 615.6, 16.667], ["M9", 615.6, 25.0], ["M9", 615.6, 33.333], ["M9", 615.6, 66.667], ["M9", 615.6, 75.0], ["M9", 615.6, 83.333], ["M9", 615.6, 116.667], ["M9", 615.6, 125.0], ["M9", 615.6, 133.333], ["M9", 626.4, 16.667], ["M9", 626.4, 25.0], ["M9", 626.4, 33.333], ["M9", 626.4, 66.667], ["M9", 626.4, 75.0], ["M9", 626.4, 83.333], ["M9", 626.4, 116.667], ["M9", 626.4, 125.0], ["M9", 626.4, 133.333], ["M9", 637.2, 16.667], ["M9", 637.2, 25.0], ["M9", 637.2, 33.333], ["M9", 637.2, 66.667], ["M9", 637.2, 75.0], ["M9", 637.2, 83.333], ["M9", 637.2, 116.667], ["M9", 637.2, 125.0], ["M9", 637.2, 133.333], ["M9", 669.6, 16.667], ["M9", 669.6, 25.0], ["M9", 669.6, 33.333], ["M9", 669.6, 66.667], ["M9", 669.6, 75.0], ["M9", 669.6, 83.333], ["M9", 669.6, 116.667], ["M9", 669.6, 125.0], ["M9", 669.6, 133.333], ["M9", 680.4, 16.667], ["M9", 680.4, 25.0], ["M9", 680.4, 33.333], ["M9", 680.4, 66.667], ["M9", 680.4, 75.0], ["M9", 680.4, 83.333], ["M9", 680.4, 116.667], ["M9", 680.4, 125.0], ["M9", 680.4, 133.333], ["M9", 712.8, 16.667], ["M9", 712.8, 25.0], ["M9", 712.8, 33.333], ["M9", 712.8, 66.667], ["M9", 712.8, 75.0], ["M9", 712.8, 83.333], ["M9", 712.8, 116.667], ["M9", 712.8, 125.0], ["M9", 712.8, 133.333], ["M9", 723.6, 16.667], ["M9", 723.6, 25.0], ["M9", 723.6, 33.333], ["M9", 723.6, 66.667], ["M9", 723.6, 75.0], ["M9", 723.6, 83.333], ["M9", 723.6, 116.667], ["M9", 723.6, 125.0], ["M9", 723.6, 133.333], ["M9", 734.4, 16.667], ["M9", 734.4, 25.0], ["M9", 734.4, 33.333], ["M9", 734.4, 66.667], ["M9", 734.4, 75.0], ["M9", 734.4, 83.333], ["M9", 734.4, 116.667], ["M9", 734.4, 125.0], ["M9", 734.4, 133.333], ["M9", 766.8, 16.667], ["M9", 766.8, 25.0], ["M9", 766.8, 33.333], ["M9", 766.8, 66.667], ["M9", 766.8, 75.0], ["M9", 766.8, 83.333], ["M9", 766.8, 116.667], ["M9", 766.8, 125.0], ["M9", 766.8, 133.333], ["M9", 777.6, 16.667], ["M9", 777.6, 25.0], ["M9", 777.6, 33.333], ["M9", 777.6, 66.667], ["M9", 777.6, 75.0], ["M9", 777.6, 83.333], ["M9", 777.6, 116.667], ["M9", 777.6, 125.0], ["M9", 777.6, 133.333], ["M9", 788.4, 16.667], ["M9", 788.4, 25.0], ["M9", 788.4, 33.333], ["M9", 788.4, 66.667], ["M9", 788.4, 75.0], ["M9", 788.4, 83.333], ["M9", 788.4, 116.667], ["M9", 788.4, 125.0], ["M9", 788.4, 133.333], ["M9", 820.8, 16.667], ["M9", 820.8, 25.0], ["M9", 820.8, 33.333], ["M9", 820.8, 66.667], ["M9", 820.8, 75.0], ["M9", 820.8, 83.333], ["M9", 820.8, 116.667], ["M9", 820.8, 125.0], ["M9", 820.8, 133.333], ["M9", 831.6, 16.667], ["M9", 831.6, 25.0], ["M9", 831.6, 33.333], ["M9", 831.6, 66.667], ["M9", 831.6, 75.0], ["M9", 831.6, 83.333], ["M9", 831.6, 116.667], ["M9", 831.6, 125.0], ["M9", 831.6, 133.333], ["M9", 864.0, 16.667], ["M9", 864.0, 25.0], ["M9", 864.0, 33.333], ["M9", 864.0, 66.667], ["M9", 864.0, 75.0], ["M9", 864.0, 83.333], ["M9", 864.0, 116.667], ["M9", 864.0, 125.0], ["M9", 864.0, 133.333], ["M9", 874.8, 16.667], ["M9", 874.8, 25.0], ["M9", 874.8, 33.333], ["M9", 874.8, 66.667], ["M9", 874.8, 75.0], ["M9", 874.8, 83.333], ["M9", 874.8, 116.667], ["M9", 874.8, 125.0], ["M9", 874.8, 133.333], ["M9", 885.6, 16.667], ["M9", 885.6, 25.0], ["M9", 885.6, 33.333], ["M9", 885.6, 66.667], ["M9", 885.6, 75.0], ["M9", 885.6, 83.333], ["M9", 885.6, 116.667], ["M9", 885.6, 125.0], ["M9", 885.6, 133.333], ["M9", 918.0, 16.667], ["M9", 918.0, 25.0], ["M9", 918.0, 33.333], ["M9", 918.0, 66.667], ["M9", 918.0, 75.0], ["M9", 918.0, 83.333], ["M9", 918.0, 116.667], ["M9", 918.0, 125.0], ["M9", 918.0, 133.333], ["M9", 928.8, 16.667], ["M9", 928.8, 25.0], ["M9", 928.8, 33.333], ["M9", 928.8, 66.667], ["M9", 928.8, 75.0], ["M9", 928.8, 83.333], ["M9", 928.8, 116.667], ["M9", 928.8, 125.0], ["M9", 928.8, 133.333], ["M9", 972.0, 16.667], ["M9", 972.0, 25.0], ["M9", 972.0, 33.333], ["M9", 972.0, 66.667], ["M9", 972.0, 75.0], ["M9", 972.0, 83.333], ["M9", 972.0, 116.667], ["M9", 972.0, 125.0], ["M9", 972.0, 133.333]]
sources.VSS = [["M9", 37.8, 41.667], ["M9", 37.8, 50.0], ["M9", 37.8, 58.333], ["M9", 37.8, 91.667], ["M9", 37.8, 100.0], ["M9", 37.8, 108.333], ["M9", 48.6, 41.667], ["M9", 48.6, 50.0], ["M9", 48.6, 58.333], ["M9", 48.6, 91.667], ["M9", 48.6, 100.0], ["M9", 48.6, 108.333], ["M9", 59.4, 41.667], ["M9", 59.4, 50.0], ["M9", 59.4, 58.333], ["M9", 59.4, 91.667], ["M9", 59.4, 100.0], ["M9", 59.4, 108.333], ["M9", 91.8, 41.667], ["M9", 91.8, 50.0], ["M9", 91.8, 58.333], ["M9", 91.8, 91.667], ["M9", 91.8, 100.0], ["M9", 91.8, 108.333], ["M9", 102.6, 41.667], ["M9", 102.6, 50.0], ["M9", 102.6, 58.333], ["M9", 102.6, 91.667], ["M9", 102.6, 100.0], ["M9", 102.6, 108.333], ["M9", 113.4, 41.667], ["M9", 113.4, 50.0], ["M9", 113.4, 58.333], ["M9", 113.4, 91.667], ["M9", 113.4, 100.0], ["M9", 113.4, 108.333], ["M9", 145.8, 41.667], ["M9", 145.8, 50.0], ["M9", 145.8, 58.333], ["M9", 145.8, 91.667], ["M9", 145.8, 100.0], ["M9", 145.8, 108.333], ["M9", 156.6, 41.667], ["M9", 156.6, 50.0], ["M9", 156.6, 58.333], ["M9", 156.6, 91.667], ["M9", 156.6, 100.0], ["M9", 156.6, 108.333], ["M9", 189.0, 41.667], ["M9", 189.0, 50.0], ["M9", 189.0, 58.333], ["M9", 189.0, 91.667], ["M9", 189.0, 100.0], ["M9", 189.0, 108.333], ["M9", 199.8, 41.667], ["M9", 199.8, 50.0], ["M9", 199.8, 58.333], ["M9", 199.8, 91.667], ["M9", 199.8, 100.0], ["M9", 199.8, 108.333], ["M9", 210.6, 41.667], ["M9", 210.6, 50.0], ["M9", 210.6, 58.333], ["M9", 210.6, 91.667], ["M9", 210.6, 100.0], ["M9", 210.6, 108.333], ["M9", 243.0, 41.667], ["M9", 243.0, 50.0], ["M9", 243.0, 58.333], ["M9", 243.0, 91.667], ["M9", 243.0, 100.0], ["M9", 243.0, 108.333], ["M9", 253.8, 41.667], ["M9", 253.8, 50.0], ["M9", 253.8, 58.333], ["M9", 253.8, 91.667], ["M9", 253.8, 100.0], ["M9", 253.8, 108.333], ["M9", 297.0, 41.667], ["M9", 297.0, 50.0], ["M9", 297.0, 58.333], ["M9", 297.0, 91.667], ["M9", 297.0, 100.0], ["M9", 297.0, 108.333], ["M9", 307.8, 41.667], ["M9", 307.8, 50.0], ["M9", 307.8, 58.333], ["M9", 307.8, 91.667], ["M9", 307.8, 100.0], ["M9", 307.8, 108.333], ["M9", 340.2, 41.667], ["M9", 340.2, 50.0], ["M9", 340.2, 58.333], ["M9", 340.2, 91.667], ["M9", 340.2, 100.0], ["M9", 340.2, 108.333], ["M9", 351.0, 41.667], ["M9", 351.0, 50.0], ["M9", 351.0, 58.333], ["M9", 351.0, 91.667], ["M9", 351.0, 100.0], ["M9", 351.0, 108.333], ["M9", 361.8, 41.667], ["M9", 361.8, 50.0], ["M9", 361.8, 58.333], ["M9", 361.8, 91.667], ["M9", 361.8, 100.0], ["M9", 361.8, 108.333], ["M9", 394.2, 41.667], ["M9", 394.2, 50.0], ["M9", 394.2, 58.333], ["M9", 394.2, 91.667], ["M9", 394.2, 100.0], ["M9", 394.2, 108.333], ["M9", 405.0, 41.667], ["M9", 405.0, 50.0], ["M9", 405.0, 58.333], ["M9", 405.0, 91.667], ["M9", 405.0, 100.0], ["M9", 405.0, 108.333], ["M9", 437.4, 41.667], ["M9", 437.4, 50.0], ["M9", 437.4, 58.333], ["M9", 437.4, 91.667], ["M9", 437.4, 100.0], ["M9", 437.4, 108.333], ["M9", 448.2, 41.667], ["M9", 448.2, 50.0], ["M9", 448.2, 58.333], ["M9", 448.2, 91.667], ["M9", 448.2, 100.0], ["M9", 448.2, 108.333], ["M9", 459.0, 41.667], ["M9", 459.0, 50.0], ["M9", 459.0, 58.333], ["M9", 459.0, 91.667], ["M9", 459.0, 100.0], ["M9", 459.0, 108.333], ["M9", 491.4, 41.667], ["M9", 491.4, 50.0], ["M9", 491.4, 58.333], ["M9", 491.4, 91.667], ["M9", 491.4, 100.0], ["M9", 491.4, 108.333], ["M9", 502.2, 41.667], ["M9", 502.2, 50.0], ["M9", 502.2, 58.333], ["M9", 502.2, 91.667], ["M9", 502.2, 100.0], ["M9", 502.2, 108.333], ["M9", 513.0, 41.667], ["M9", 513.0, 50.0], ["M9", 513.0, 58.333], ["M9", 513.0, 91.667], ["M9", 513.0, 100.0], ["M9", 513.0, 108.333], ["M9", 545.4, 41.667], ["M9", 545.4, 50.0], ["M9", 545.4, 58.333], ["M9", 545.4, 91.667], ["M9", 545.4, 100.0], ["M9", 545.4, 108.333], ["M9", 556.2, 41.667], ["M9", 556.2, 50.0], ["M9", 556.2, 58.333], ["M9", 556.2, 91.667], ["M9", 556.2, 100.0], ["M9", 556.2, 108.333], ["M9", 588.6, 41.667], ["M9", 588.6, 50.0], ["M9", 588.6, 58.333], ["M9", 588.6, 91.667], ["M9", 588.6, 100.0], ["M9", 588.6, 108.333], ["M9", 599.4, 41.667], ["M9", 599.4, 50.0], ["M9", 599.4, 58.333], ["M9", 599.4, 91.667], ["M9", 599.4, 100.0], ["M9", 599.4, 108.333], ["M9", 610.2, 41.667], ["M9", 610.2, 50.0], ["M9", 610.2, 58.333], ["M9", 610.2, 91.667], ["M9", 610.2, 100.0], ["M9", 610.2, 108.333], ["M9", 642.6, 41.667], ["M9", 642.6, 50.0], ["M9", 642.6, 58.333], ["M9", 642.6, 91.667], ["M9", 642.6, 100.0], ["M9", 642.6, 108.333], ["M9", 653.4, 41.667], ["M9", 653.4, 50.0], ["M9", 653.4, 58.333], ["M9", 653.4, 91.667], ["M9", 653.4, 100.0], ["M9", 653.4, 108.333], ["M9", 696.6, 41.667], ["M9", 696.6, 50.0], ["M9", 696.6, 58.333], ["M9", 696.6, 91.667], ["M9", 696.6, 100.0], ["M9", 696.6, 108.333], ["M9", 707.4, 41.667], ["M9", 707.4, 50.0], ["M9", 707.4, 58.333], ["M9", 707.4, 91.667], ["M9", 707.4, 100.0], ["M9", 707.4, 108.333], ["M9", 739.8, 41.667], ["M9", 739.8, 50.0], ["M9", 739.8, 58.333], ["M9", 739.8, 91.667], ["M9", 739.8, 100.0], ["M9", 739.8, 108.333], ["M9", 750.6, 41.667], ["M9", 750.6, 50.0], ["M9", 750.6, 58.333], ["M9", 750.6, 91.667], ["M9", 750.6, 100.0], ["M9", 750.6, 108.333], ["M9", 761.4, 41.667], ["M9", 761.4, 50.0], ["M9", 761.4, 58.333], ["M9", 761.4, 91.667], ["M9", 761.4, 100.0], ["M9", 761.4, 108.333], ["M9", 793.8, 41.667], ["M9", 793.8, 50.0], ["M9", 793.8, 58.333], ["M9", 793.8, 91.667], ["M9", 793.8, 100.0], ["M9", 793.8, 108.333], ["M9", 804.6, 41.667], ["M9", 804.6, 50.0], ["M9", 804.6, 58.333], ["M9", 804.6, 91.667], ["M9", 804.6, 100.0], ["M9", 804.6, 108.333], ["M9", 837.0, 41.667], ["M9", 837.0, 50.0], ["M9", 837.0, 58.333], ["M9", 837.0, 91.667], ["M9", 837.0, 100.0], ["M9", 837.0, 108.333], ["M9", 847.8, 41.667], ["M9", 847.8, 50.0], ["M9", 847.8, 58.333], ["M9", 847.8, 91.667], ["M9", 847.8, 100.0], ["M9", 847.8, 108.333], ["M9", 858.6, 41.667], ["M9", 858.6, 50.0], ["M9", 858.6, 58.333], ["M9", 858.6, 91.667], ["M9", 858.6, 100.0], ["M9", 858.6, 108.333], ["M9", 891.0, 41.667], ["M9", 891.0, 50.0], ["M9", 891.0, 58.333], ["M9", 891.0, 91.667], ["M9", 891.0, 100.0], ["M9", 891.0, 108.333], ["M9", 901.8, 41.667], ["M9", 901.8, 50.0], ["M9", 901.8, 58.333], ["M9", 901.8, 91.667], ["M9", 901.8, 100.0], ["M9", 901.8, 108.333], ["M9", 912.6, 41.667], ["M9", 912.6, 50.0], ["M9", 912.6, 58.333], ["M9", 912.6, 91.667], ["M9", 912.6, 100.0], ["M9", 912.6, 108.333], ["M9", 945.0, 41.667], ["M9", 945.0, 50.0], ["M9", 945.0, 58.333], ["M9", 945.0, 91.667], ["M9", 945.0, 100.0], ["M9", 945.0, 108.333], ["M9", 955.8, 41.667], ["M9", 955.8, 50.0], ["M9", 955.8, 58.333], ["M9", 955.8, 91.667], ["M9", 955.8, 100.0], ["M9", 955.8, 108.333]]

# -----------------------------------------------------------------------------
# Release 2.0 targets
# -----------------------------------------------------------------------------

# Placed cells, spares included, and the own cells' power of the sustained
# workload at TT, the SRAMs' stated power taken off
[[goal]]
figure = "placed_cells"
max    = 80500

[[goal]]
figure = "own_power_mw"
value  = "power_mw - macro_power_mw"
max    = 38.3

# -----------------------------------------------------------------------------
# Extra bench
# -----------------------------------------------------------------------------

# The runs of REPLAY_FORCE and REPLAY_TIMEOUT 0
[[extra_bench]]
top       = "cfec_top_tb"
files     = ["tb/cfec_top_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=force_traffic +seed=21", "+test=force_nak +seed=22", "+test=force_expiry +seed=23",
             "+test=force_dropped +seed=24", "+test=force_resets +seed=25", "+test=timeout_off +seed=26"]
