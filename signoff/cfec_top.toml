# =============================================================================
# cfec_top.toml  Sign-off configuration of the top level
# =============================================================================

include = "signoff/cfec_top.limits.toml"
design  = "designs/cfec_top.json"
patience = 3                 # the top is flat at 300,000 cells: every tool gets three times its time-out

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
sources.VDD = [["M9", 30.2, 16.667], ["M9", 30.2, 25.0], ["M9", 30.2, 33.333], ["M9", 30.2, 66.667], ["M9", 30.2, 75.0], ["M9", 30.2, 83.333], ["M9", 30.2, 116.667], ["M9", 30.2, 125.0], ["M9", 30.2, 133.333], ["M9", 73.4, 16.667], ["M9", 73.4, 25.0], ["M9", 73.4, 33.333], ["M9", 73.4, 66.667], ["M9", 73.4, 75.0], ["M9", 73.4, 83.333], ["M9", 73.4, 116.667], ["M9", 73.4, 125.0], ["M9", 73.4, 133.333], ["M9", 116.6, 16.667], ["M9", 116.6, 25.0], ["M9", 116.6, 33.333], ["M9", 116.6, 66.667], ["M9", 116.6, 75.0], ["M9", 116.6, 83.333], ["M9", 116.6, 116.667], ["M9", 116.6, 125.0], ["M9", 116.6, 133.333], ["M9", 138.2, 16.667], ["M9", 138.2, 25.0], ["M9", 138.2, 33.333], ["M9", 138.2, 66.667], ["M9", 138.2, 75.0], ["M9", 138.2, 83.333], ["M9", 138.2, 116.667], ["M9", 138.2, 125.0], ["M9", 138.2, 133.333], ["M9", 181.4, 16.667], ["M9", 181.4, 25.0], ["M9", 181.4, 33.333], ["M9", 181.4, 66.667], ["M9", 181.4, 75.0], ["M9", 181.4, 83.333], ["M9", 181.4, 116.667], ["M9", 181.4, 125.0], ["M9", 181.4, 133.333], ["M9", 224.6, 16.667], ["M9", 224.6, 25.0], ["M9", 224.6, 33.333], ["M9", 224.6, 66.667], ["M9", 224.6, 75.0], ["M9", 224.6, 83.333], ["M9", 224.6, 116.667], ["M9", 224.6, 125.0], ["M9", 224.6, 133.333], ["M9", 267.8, 16.667], ["M9", 267.8, 25.0], ["M9", 267.8, 33.333], ["M9", 267.8, 66.667], ["M9", 267.8, 75.0], ["M9", 267.8, 83.333], ["M9", 267.8, 116.667], ["M9", 267.8, 125.0], ["M9", 267.8, 133.333], ["M9", 332.6, 16.667], ["M9", 332.6, 25.0], ["M9", 332.6, 33.333], ["M9", 332.6, 66.667], ["M9", 332.6, 75.0], ["M9", 332.6, 83.333], ["M9", 332.6, 116.667], ["M9", 332.6, 125.0], ["M9", 332.6, 133.333], ["M9", 375.8, 16.667], ["M9", 375.8, 25.0], ["M9", 375.8, 33.333], ["M9", 375.8, 66.667], ["M9", 375.8, 75.0], ["M9", 375.8, 83.333], ["M9", 375.8, 116.667], ["M9", 375.8, 125.0], ["M9", 375.8, 133.333], ["M9", 419.0, 16.667], ["M9", 419.0, 25.0], ["M9", 419.0, 33.333], ["M9", 419.0, 66.667], ["M9", 419.0, 75.0], ["M9", 419.0, 83.333], ["M9", 419.0, 116.667], ["M9", 419.0, 125.0], ["M9", 419.0, 133.333], ["M9", 462.2, 16.667], ["M9", 462.2, 25.0], ["M9", 462.2, 33.333], ["M9", 462.2, 66.667], ["M9", 462.2, 75.0], ["M9", 462.2, 83.333], ["M9", 462.2, 116.667], ["M9", 462.2, 125.0], ["M9", 462.2, 133.333], ["M9", 483.8, 16.667], ["M9", 483.8, 25.0], ["M9", 483.8, 33.333], ["M9", 483.8, 66.667], ["M9", 483.8, 75.0], ["M9", 483.8, 83.333], ["M9", 483.8, 116.667], ["M9", 483.8, 125.0], ["M9", 483.8, 133.333], ["M9", 527.0, 16.667], ["M9", 527.0, 25.0], ["M9", 527.0, 33.333], ["M9", 527.0, 66.667], ["M9", 527.0, 75.0], ["M9", 527.0, 83.333], ["M9", 527.0, 116.667], ["M9", 527.0, 125.0], ["M9", 527.0, 133.333], ["M9", 570.2, 16.667], ["M9", 570.2, 25.0], ["M9", 570.2, 33.333], ["M9", 570.2, 66.667], ["M9", 570.2, 75.0], ["M9", 570.2, 83.333], ["M9", 570.2, 116.667], ["M9", 570.2, 125.0], ["M9", 570.2, 133.333], ["M9", 613.4, 16.667], ["M9", 613.4, 25.0], ["M9", 613.4, 33.333], ["M9", 613.4, 66.667], ["M9", 613.4, 75.0], ["M9", 613.4, 83.333], ["M9", 613.4, 116.667], ["M9", 613.4, 125.0], ["M9", 613.4, 133.333], ["M9", 635.0, 16.667], ["M9", 635.0, 25.0], ["M9", 635.0, 33.333], ["M9", 635.0, 66.667], ["M9", 635.0, 75.0], ["M9", 635.0, 83.333], ["M9", 635.0, 116.667], ["M9", 635.0, 125.0], ["M9", 635.0, 133.333], ["M9", 678.2, 16.667], ["M9", 678.2, 25.0], ["M9", 678.2, 33.333], ["M9", 678.2, 66.667], ["M9", 678.2, 75.0], ["M9", 678.2, 83.333], ["M9", 678.2, 116.667], ["M9", 678.2, 125.0], ["M9", 678.2, 133.333], ["M9", 721.4, 16.667], ["M9", 721.4, 25.0], ["M9", 721.4, 33.333], ["M9", 721.4, 66.667], ["M9", 721.4, 75.0], ["M9", 721.4, 83.333], ["M9", 721.4, 116.667], ["M9", 721.4, 125.0], ["M9", 721.4, 133.333], ["M9", 764.6, 16.667], ["M9", 764.6, 25.0], ["M9", 764.6, 33.333], ["M9", 764.6, 66.667], ["M9", 764.6, 75.0], ["M9", 764.6, 83.333], ["M9", 764.6, 116.667], ["M9", 764.6, 125.0], ["M9", 764.6, 133.333], ["M9", 786.2, 16.667], ["M9", 786.2, 25.0], ["M9", 786.2, 33.333], ["M9", 786.2, 66.667], ["M9", 786.2, 75.0], ["M9", 786.2, 83.333], ["M9", 786.2, 116.667], ["M9", 786.2, 125.0], ["M9", 786.2, 133.333], ["M9", 829.4, 16.667], ["M9", 829.4, 25.0], ["M9", 829.4, 33.333], ["M9", 829.4, 66.667], ["M9", 829.4, 75.0], ["M9", 829.4, 83.333], ["M9", 829.4, 116.667], ["M9", 829.4, 125.0], ["M9", 829.4, 133.333], ["M9", 872.6, 16.667], ["M9", 872.6, 25.0], ["M9", 872.6, 33.333], ["M9", 872.6, 66.667], ["M9", 872.6, 75.0], ["M9", 872.6, 83.333], ["M9", 872.6, 116.667], ["M9", 872.6, 125.0], ["M9", 872.6, 133.333], ["M9", 915.8, 16.667], ["M9", 915.8, 25.0], ["M9", 915.8, 33.333], ["M9", 915.8, 66.667], ["M9", 915.8, 75.0], ["M9", 915.8, 83.333], ["M9", 915.8, 116.667], ["M9", 915.8, 125.0], ["M9", 915.8, 133.333], ["M9", 937.4, 16.667], ["M9", 937.4, 25.0], ["M9", 937.4, 33.333], ["M9", 937.4, 66.667], ["M9", 937.4, 75.0], ["M9", 937.4, 83.333], ["M9", 937.4, 116.667], ["M9", 937.4, 125.0], ["M9", 937.4, 133.333], ["M9", 980.6, 16.667], ["M9", 980.6, 25.0], ["M9", 980.6, 33.333], ["M9", 980.6, 66.667], ["M9", 980.6, 75.0], ["M9", 980.6, 83.333], ["M9", 980.6, 116.667], ["M9", 980.6, 125.0], ["M9", 980.6, 133.333]]
sources.VSS = [["M9", 48.6, 41.667], ["M9", 48.6, 50.0], ["M9", 48.6, 58.333], ["M9", 48.6, 91.667], ["M9", 48.6, 100.0], ["M9", 48.6, 108.333], ["M9", 91.8, 41.667], ["M9", 91.8, 50.0], ["M9", 91.8, 58.333], ["M9", 91.8, 91.667], ["M9", 91.8, 100.0], ["M9", 91.8, 108.333], ["M9", 156.6, 41.667], ["M9", 156.6, 50.0], ["M9", 156.6, 58.333], ["M9", 156.6, 91.667], ["M9", 156.6, 100.0], ["M9", 156.6, 108.333], ["M9", 199.8, 41.667], ["M9", 199.8, 50.0], ["M9", 199.8, 58.333], ["M9", 199.8, 91.667], ["M9", 199.8, 100.0], ["M9", 199.8, 108.333], ["M9", 243.0, 41.667], ["M9", 243.0, 50.0], ["M9", 243.0, 58.333], ["M9", 243.0, 91.667], ["M9", 243.0, 100.0], ["M9", 243.0, 108.333], ["M9", 307.8, 41.667], ["M9", 307.8, 50.0], ["M9", 307.8, 58.333], ["M9", 307.8, 91.667], ["M9", 307.8, 100.0], ["M9", 307.8, 108.333], ["M9", 351.0, 41.667], ["M9", 351.0, 50.0], ["M9", 351.0, 58.333], ["M9", 351.0, 91.667], ["M9", 351.0, 100.0], ["M9", 351.0, 108.333], ["M9", 394.2, 41.667], ["M9", 394.2, 50.0], ["M9", 394.2, 58.333], ["M9", 394.2, 91.667], ["M9", 394.2, 100.0], ["M9", 394.2, 108.333], ["M9", 437.4, 41.667], ["M9", 437.4, 50.0], ["M9", 437.4, 58.333], ["M9", 437.4, 91.667], ["M9", 437.4, 100.0], ["M9", 437.4, 108.333], ["M9", 459.0, 41.667], ["M9", 459.0, 50.0], ["M9", 459.0, 58.333], ["M9", 459.0, 91.667], ["M9", 459.0, 100.0], ["M9", 459.0, 108.333], ["M9", 490.914, 41.667], ["M9", 490.914, 50.0], ["M9", 490.914, 58.333], ["M9", 490.914, 91.667], ["M9", 490.914, 100.0], ["M9", 490.914, 108.333], ["M9", 502.2, 41.667], ["M9", 502.2, 50.0], ["M9", 502.2, 58.333], ["M9", 502.2, 91.667], ["M9", 502.2, 100.0], ["M9", 502.2, 108.333], ["M9", 545.4, 41.667], ["M9", 545.4, 50.0], ["M9", 545.4, 58.333], ["M9", 545.4, 91.667], ["M9", 545.4, 100.0], ["M9", 545.4, 108.333], ["M9", 588.6, 41.667], ["M9", 588.6, 50.0], ["M9", 588.6, 58.333], ["M9", 588.6, 91.667], ["M9", 588.6, 100.0], ["M9", 588.6, 108.333], ["M9", 610.2, 41.667], ["M9", 610.2, 50.0], ["M9", 610.2, 58.333], ["M9", 610.2, 91.667], ["M9", 610.2, 100.0], ["M9", 610.2, 108.333], ["M9", 653.4, 41.667], ["M9", 653.4, 50.0], ["M9", 653.4, 58.333], ["M9", 653.4, 91.667], ["M9", 653.4, 100.0], ["M9", 653.4, 108.333], ["M9", 696.6, 41.667], ["M9", 696.6, 50.0], ["M9", 696.6, 58.333], ["M9", 696.6, 91.667], ["M9", 696.6, 100.0], ["M9", 696.6, 108.333], ["M9", 739.8, 41.667], ["M9", 739.8, 50.0], ["M9", 739.8, 58.333], ["M9", 739.8, 91.667], ["M9", 739.8, 100.0], ["M9", 739.8, 108.333], ["M9", 761.4, 41.667], ["M9", 761.4, 50.0], ["M9", 761.4, 58.333], ["M9", 761.4, 91.667], ["M9", 761.4, 100.0], ["M9", 761.4, 108.333], ["M9", 804.6, 41.667], ["M9", 804.6, 50.0], ["M9", 804.6, 58.333], ["M9", 804.6, 91.667], ["M9", 804.6, 100.0], ["M9", 804.6, 108.333], ["M9", 847.8, 41.667], ["M9", 847.8, 50.0], ["M9", 847.8, 58.333], ["M9", 847.8, 91.667], ["M9", 847.8, 100.0], ["M9", 847.8, 108.333], ["M9", 891.0, 41.667], ["M9", 891.0, 50.0], ["M9", 891.0, 58.333], ["M9", 891.0, 91.667], ["M9", 891.0, 100.0], ["M9", 891.0, 108.333], ["M9", 912.6, 41.667], ["M9", 912.6, 50.0], ["M9", 912.6, 58.333], ["M9", 912.6, 91.667], ["M9", 912.6, 100.0], ["M9", 912.6, 108.333], ["M9", 955.8, 41.667], ["M9", 955.8, 50.0], ["M9", 955.8, 58.333], ["M9", 955.8, 91.667], ["M9", 955.8, 100.0], ["M9", 955.8, 108.333]]
