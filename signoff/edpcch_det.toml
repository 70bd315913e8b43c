include = "signoff/edpcch_det.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port loads and drivers, and the scan ports' own budgets
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.4, 5.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [-1.0, 10.0]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["u_bank*.u_sram/addr0*", "u_bank*.u_sram/addr1*", "u_bank*.u_sram/wmask0*", "u_bank*.u_sram/din0*", "u_bank*.u_sram/csb0", "u_bank*.u_sram/csb1", "u_bank*.u_sram/web0"]
reason = "the SRAM's Liberty sets a 0.04 ns transition limit on its inputs that no cell of the kit can drive; the SDC holds them to 0.75 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"


# The scheduler's commit, start-subframe and flush runs, beyond the bench's twelve runs
[[extra_bench]]
top = "edpcch_det_tb"
files = ["tb/edpcch_tb_pkg.sv", "tb/tb_sample_driver.sv", "tb/tb_ahb_master.sv", "tb/tb_result_checker.sv",
         "tb/tb_demod_reader.sv", "tb/tb_port_monitor.sv", "tb/edpcch_det_tb.sv"]
plusargs = ["+test=commit_between +case=tests/cases/commit_between", "+test=start_chip +case=tests/cases/start_chip",
            "+test=resync_open +case=tests/cases/resync_open"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.rd_gray", "u_cmd_fifo.wr_gray", "u_ret_fifo.rd_gray", "u_ret_fifo.wr_gray", "u_smp_fifo.rd_gray", "u_smp_fifo.wr_gray"]
stages = 3
reason = "Gray-coded FIFO pointers, one stage longer than the far-reset synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_smp_fifo.entry", "u_cmd_fifo.entry", "u_ret_fifo.entry"]
to = ["u_smp_fifo.out_data", "u_cmd_fifo.out_data", "u_ret_fifo.out_data"]
reason = "FIFO words are read only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cpri_rst_n", "hresetn"]
to = ["u_rst_sync_core.meta", "u_rst_sync_core.sync", "u_rst_sync_cpri.meta", "u_rst_sync_cpri.sync", "u_rst_sync_hclk.meta", "u_rst_sync_hclk.sync"]
modes = ["func"]
reason = "outside reset pins, asserted at once and released through each domain's two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync_core.sync", "u_rst_sync_cpri.sync", "u_rst_sync_hclk.sync"]
reason = "each domain's synchronised reset is seen by the other domains' crossings through their own two-stage synchronisers"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "SEQ transfers are served like NONSEQ, and no register has bits 24 to 30"

# Feed points where the chip's straps meet the block: met5 at the west and east edges, met4 at
# the north and south edges. Written by scripts/power_sources.tcl from the final layout.
[power]
sources.VDD = [["met5", 7005.260, 926.670], ["met5", 1.000, 926.670], ["met5", 7005.260, 1153.635], ["met5", 1.000, 1153.635], ["met5", 7005.260, 1092.245], ["met5", 1.000, 1092.245], ["met5", 7005.260, 1030.855], ["met5", 1.000, 1030.855], ["met5", 7005.260, 969.465], ["met5", 1.000, 969.465], ["met5", 7005.260, 908.075], ["met5", 1.000, 908.075], ["met5", 7005.260, 846.685], ["met5", 1.000, 846.685], ["met5", 7005.260, 785.295], ["met5", 1.000, 785.295], ["met5", 7005.260, 723.905], ["met5", 1.000, 723.905], ["met5", 7005.260, 662.515], ["met5", 1.000, 662.515], ["met5", 7005.260, 601.125], ["met5", 1.000, 601.125], ["met5", 7005.260, 539.735], ["met5", 1.000, 539.735], ["met5", 7005.260, 478.345], ["met5", 1.000, 478.345], ["met5", 7005.260, 416.955], ["met5", 1.000, 416.955], ["met5", 7005.260, 355.565], ["met5", 1.000, 355.565], ["met5", 7005.260, 294.175], ["met5", 1.000, 294.175], ["met5", 7005.260, 232.785], ["met5", 1.000, 232.785], ["met5", 7005.260, 171.395], ["met5", 1.000, 171.395], ["met5", 7005.260, 110.005], ["met5", 1.000, 110.005], ["met5", 7005.260, 48.615], ["met5", 1.000, 48.615], ["met4", 6973.780, 1184.920], ["met4", 6973.780, 1.000], ["met4", 6946.580, 1184.920], ["met4", 6946.580, 1.000], ["met4", 6919.380, 1184.920], ["met4", 6919.380, 1.000], ["met4", 6892.180, 1184.920], ["met4", 6892.180, 1.000], ["met4", 6864.980, 1184.920], ["met4", 6864.980, 1.000], ["met4", 6837.780, 1184.920], ["met4", 6837.780, 1.000], ["met4", 6810.580, 1184.920], ["met4", 6810.580, 1.000], ["met4", 6783.380, 1184.920], ["met4", 6783.380, 1.000], ["met4", 6756.180, 1184.920], ["met4", 6756.180, 1.000], ["met4", 6728.980, 1184.920], ["met4", 6728.980, 1.000], ["met4", 6701.780, 1184.920], ["met4", 6701.780, 1.000], ["met4", 6674.580, 1184.920], ["met4", 6674.580, 1.000], ["met4", 6647.380, 1184.920], ["met4", 6647.380, 1.000], ["met4", 6620.180, 1184.920], ["met4", 6620.180, 1.000], ["met4", 6592.980, 1184.920], ["met4", 6592.980, 1.000], ["met4", 6565.780, 1184.920], ["met4", 6565.780, 1.000], ["met4", 6538.580, 1184.920], ["met4", 6538.580, 1.000], ["met4", 6511.380, 1184.920], ["met4", 6511.380, 1.000], ["met4", 6484.180, 1184.920], ["met4", 6484.180, 1.000], ["met4", 6456.980, 1184.920], ["met4", 6456.980, 1.000], ["met4", 6429.780, 1184.920], ["met4", 6429.780, 1.000], ["met4", 6402.580, 1184.920], ["met4", 6402.580, 1.000], ["met4", 6375.380, 1184.920], ["met4", 6375.380, 1.000], ["met4", 6348.180, 1184.920], ["met4", 6348.180, 1.000], ["met4", 6320.980, 1184.920], ["met4", 6320.980, 1.000], ["met4", 6293.780, 1184.920], ["met4", 6293.780, 1.000], ["met4", 6266.580, 1184.920], ["met4", 6266.580, 1.000], ["met4", 6239.380, 1184.920], ["met4", 6239.380, 1.000], ["met4", 6212.180, 1184.920], ["met4", 6212.180, 1.000], ["met4", 6184.980, 1184.920], ["met4", 6184.980, 1.000], ["met4", 6157.780, 1184.920], ["met4", 6157.780, 1.000], ["met4", 6130.580, 1184.920], ["met4", 6130.580, 1.000], ["met4", 6103.380, 1184.920], ["met4", 6103.380, 1.000], ["met4", 6076.180, 1184.920], ["met4", 6076.180, 1.000], ["met4", 6048.980, 1184.920], ["met4", 6048.980, 1.000], ["met4", 6021.780, 1184.920], ["met4", 6021.780, 1.000], ["met4", 5994.580, 1184.920], ["met4", 5994.580, 1.000], ["met4", 5967.380, 1184.920], ["met4", 5967.380, 1.000], ["met4", 5940.180, 1184.920], ["met4", 5940.180, 1.000], ["met4", 5912.980, 1184.920], ["met4", 5912.980, 1.000], ["met4", 5885.780, 1184.920], ["met4", 5885.780, 1.000], ["met4", 5858.580, 1184.920], ["met4", 5858.580, 1.000], ["met4", 5831.380, 1184.920], ["met4", 5831.380, 1.000], ["met4", 5804.180, 1184.920], ["met4", 5804.180, 1.000], ["met4", 5776.980, 1184.920], ["met4", 5776.980, 1.000], ["met4", 5749.780, 1184.920], ["met4", 5749.780, 1.000], ["met4", 5722.580, 1184.920], ["met4", 5722.580, 1.000], ["met4", 5695.380, 1184.920], ["met4", 5695.380, 1.000], ["met4", 5668.180, 1184.920], ["met4", 5668.180, 1.000], ["met4", 5640.980, 1184.920], ["met4", 5640.980, 1.000], ["met4", 5613.780, 1184.920], ["met4", 5613.780, 1.000], ["met4", 5586.580, 1184.920], ["met4", 5586.580, 1.000], ["met4", 5559.380, 1184.920], ["met4", 5559.380, 1.000], ["met4", 5532.180, 1184.920], ["met4", 5532.180, 1.000], ["met4", 5504.980, 1184.920], ["met4", 5504.980, 1.000], ["met4", 5477.780, 1184.920], ["met4", 5477.780, 1.000], ["met4", 5450.580, 1184.920], ["met4", 5450.580, 1.000], ["met4", 5423.380, 1184.920], ["met4", 5423.380, 1.000], ["met4", 5396.180, 1184.920], ["met4", 5396.180, 1.000], ["met4", 5368.980, 1184.920], ["met4", 5368.980, 1.000], ["met4", 5341.780, 1184.920], ["met4", 5341.780, 1.000], ["met4", 5314.580, 1184.920], ["met4", 5314.580, 1.000], ["met4", 5287.380, 1184.920], ["met4", 5287.380, 1.000], ["met4", 5260.180, 1184.920], ["met4", 5260.180, 1.000], ["met4", 5232.980, 1184.920], ["met4", 5232.980, 1.000], ["met4", 5205.780, 1184.920], ["met4", 5205.780, 1.000], ["met4", 5178.580, 1184.920], ["met4", 5178.580, 1.000], ["met4", 5151.380, 1184.920], ["met4", 5151.380, 1.000], ["met4", 5124.180, 1184.920], ["met4", 5124.180, 1.000], ["met4", 5096.980, 1184.920], ["met4", 5096.980, 1.000], ["met4", 5069.780, 1184.920], ["met4", 5069.780, 1.000], ["met4", 5042.580, 1184.920], ["met4", 5042.580, 1.000], ["met4", 5015.380, 1184.920], ["met4", 5015.380, 1.000], ["met4", 4988.180, 1184.920], ["met4", 4988.180, 1.000], ["met4", 4960.980, 1184.920], ["met4", 4960.980, 1.000], ["met4", 4933.780, 1184.920], ["met4", 4933.780, 1.000], ["met4", 4906.580, 1184.920], ["met4", 4906.580, 1.000], ["met4", 4879.380, 1184.920], ["met4", 4879.380, 1.000], ["met4", 4852.180, 1184.920], ["met4", 4852.180, 1.000], ["met4", 4824.980, 1184.920], ["met4", 4824.980, 1.000], ["met4", 4797.780, 1184.920], ["met4", 4797.780, 1.000], ["met4", 4770.580, 1184.920], ["met4", 4770.580, 1.000], ["met4", 4743.380, 1184.920], ["met4", 4743.380, 1.000], ["met4", 4716.180, 1184.920], ["met4", 4716.180, 1.000], ["met4", 4688.980, 1184.920], ["met4", 4688.980, 1.000], ["met4", 4661.780, 1184.920], ["met4", 4661.780, 1.000], ["met4", 4634.580, 1184.920], ["met4", 4634.580, 1.000], ["met4", 4607.380, 1184.920], ["met4", 4607.380, 1.000], ["met4", 4580.180, 1184.920], ["met4", 4580.180, 1.000], ["met4", 4552.980, 1184.920], ["met4", 4552.980, 1.000], ["met4", 4525.780, 1184.920], ["met4", 4525.780, 1.000], ["met4", 4498.580, 1184.920], ["met4", 4498.580, 1.000], ["met4", 4471.380, 1184.920], ["met4", 4471.380, 1.000], ["met4", 4444.180, 1184.920], ["met4", 4444.180, 1.000], ["met4", 4416.980, 1184.920], ["met4", 4416.980, 1.000], ["met4", 4389.780, 1184.920], ["met4", 4389.780, 1.000], ["met4", 4362.580, 1184.920], ["met4", 4362.580, 1.000], ["met4", 4335.380, 1184.920], ["met4", 4335.380, 1.000], ["met4", 4308.180, 1184.920], ["met4", 4308.180, 1.000], ["met4", 4280.980, 1184.920], ["met4", 4280.980, 1.000], ["met4", 4253.780, 1184.920], ["met4", 4253.780, 1.000], ["met4", 4226.580, 1184.920], ["met4", 4226.580, 1.000], ["met4", 4199.380, 1184.920], ["met4", 4199.380, 1.000], ["met4", 4172.180, 1184.920], ["met4", 4172.180, 1.000], ["met4", 4144.980, 1184.920], ["met4", 4144.980, 1.000], ["met4", 4117.780, 1184.920], ["met4", 4117.780, 1.000], ["met4", 4090.580, 1184.920], ["met4", 4090.580, 1.000], ["met4", 4063.380, 1184.920], ["met4", 4063.380, 1.000], ["met4", 4036.180, 1184.920], ["met4", 4036.180, 1.000], ["met4", 4008.980, 1184.920], ["met4", 4008.980, 1.000], ["met4", 3981.780, 1184.920], ["met4", 3981.780, 1.000], ["met4", 3954.580, 1184.920], ["met4", 3954.580, 1.000], ["met4", 3927.380, 1184.920], ["met4", 3927.380, 1.000], ["met4", 3900.180, 1184.920], ["met4", 3900.180, 1.000], ["met4", 3872.980, 1184.920], ["met4", 3872.980, 1.000], ["met4", 3845.780, 1184.920], ["met4", 3845.780, 1.000], ["met4", 3818.580, 1184.920], ["met4", 3818.580, 1.000], ["met4", 3791.380, 1184.920], ["met4", 3791.380, 1.000], ["met4", 3764.180, 1184.920], ["met4", 3764.180, 1.000], ["met4", 3736.980, 1184.920], ["met4", 3736.980, 1.000], ["met4", 3709.780, 1184.920], ["met4", 3709.780, 1.000], ["met4", 3682.580, 1184.920], ["met4", 3682.580, 1.000], ["met4", 3655.380, 1184.920], ["met4", 3655.380, 1.000], ["met4", 3628.180, 1184.920], ["met4", 3628.180, 1.000], ["met4", 3600.980, 1184.920], ["met4", 3600.980, 1.000], ["met4", 3573.780, 1184.920], ["met4", 3573.780, 1.000], ["met4", 3546.580, 1184.920], ["met4", 3546.580, 1.000], ["met4", 3519.380, 1184.920], ["met4", 3519.380, 1.000], ["met4", 3492.180, 1184.920], ["met4", 3492.180, 1.000], ["met4", 3464.980, 1184.920], ["met4", 3464.980, 1.000], ["met4", 3437.780, 1184.920], ["met4", 3437.780, 1.000], ["met4", 3410.580, 1184.920], ["met4", 3410.580, 1.000], ["met4", 3383.380, 1184.920], ["met4", 3383.380, 1.000], ["met4", 3356.180, 1184.920], ["met4", 3356.180, 1.000], ["met4", 3328.980, 1184.920], ["met4", 3328.980, 1.000], ["met4", 3301.780, 1184.920], ["met4", 3301.780, 1.000], ["met4", 3274.580, 1184.920], ["met4", 3274.580, 1.000], ["met4", 3247.380, 1184.920], ["met4", 3247.380, 1.000], ["met4", 3220.180, 1184.920], ["met4", 3220.180, 1.000], ["met4", 3192.980, 1184.920], ["met4", 3192.980, 1.000], ["met4", 3165.780, 1184.920], ["met4", 3165.780, 1.000], ["met4", 3138.580, 1184.920], ["met4", 3138.580, 1.000], ["met4", 3111.380, 1184.920], ["met4", 3111.380, 1.000], ["met4", 3084.180, 1184.920], ["met4", 3084.180, 1.000], ["met4", 3056.980, 1184.920], ["met4", 3056.980, 1.000], ["met4", 3029.780, 1184.920], ["met4", 3029.780, 1.000], ["met4", 3002.580, 1184.920], ["met4", 3002.580, 1.000], ["met4", 2975.380, 1184.920], ["met4", 2975.380, 1.000], ["met4", 2948.180, 1184.920], ["met4", 2948.180, 1.000], ["met4", 2920.980, 1184.920], ["met4", 2920.980, 1.000], ["met4", 2893.780, 1184.920], ["met4", 2893.780, 1.000], ["met4", 2866.580, 1184.920], ["met4", 2866.580, 1.000], ["met4", 2839.380, 1184.920], ["met4", 2839.380, 1.000], ["met4", 2812.180, 1184.920], ["met4", 2812.180, 1.000], ["met4", 2784.980, 1184.920], ["met4", 2784.980, 1.000], ["met4", 2757.780, 1184.920], ["met4", 2757.780, 1.000], ["met4", 2730.580, 1184.920], ["met4", 2730.580, 1.000], ["met4", 2703.380, 1184.920], ["met4", 2703.380, 1.000], ["met4", 2676.180, 1184.920], ["met4", 2676.180, 1.000], ["met4", 2648.980, 1184.920], ["met4", 2648.980, 1.000], ["met4", 2621.780, 1184.920], ["met4", 2621.780, 1.000], ["met4", 2594.580, 1184.920], ["met4", 2594.580, 1.000], ["met4", 2567.380, 1184.920], ["met4", 2567.380, 1.000], ["met4", 2540.180, 1184.920], ["met4", 2540.180, 1.000], ["met4", 2512.980, 1184.920], ["met4", 2512.980, 1.000], ["met4", 2485.780, 1184.920], ["met4", 2485.780, 1.000], ["met4", 2458.580, 1184.920], ["met4", 2458.580, 1.000], ["met4", 2431.380, 1184.920], ["met4", 2431.380, 1.000], ["met4", 2404.180, 1184.920], ["met4", 2404.180, 1.000], ["met4", 2376.980, 1184.920], ["met4", 2376.980, 1.000], ["met4", 2349.780, 1184.920], ["met4", 2349.780, 1.000], ["met4", 2322.580, 1184.920], ["met4", 2322.580, 1.000], ["met4", 2295.380, 1184.920], ["met4", 2295.380, 1.000], ["met4", 2268.180, 1184.920], ["met4", 2268.180, 1.000], ["met4", 2240.980, 1184.920], ["met4", 2240.980, 1.000], ["met4", 2213.780, 1184.920], ["met4", 2213.780, 1.000], ["met4", 2186.580, 1184.920], ["met4", 2186.580, 1.000], ["met4", 2159.380, 1184.920], ["met4", 2159.380, 1.000], ["met4", 2132.180, 1184.920], ["met4", 2132.180, 1.000], ["met4", 2104.980, 1184.920], ["met4", 2104.980, 1.000], ["met4", 2077.780, 1184.920], ["met4", 2077.780, 1.000], ["met4", 2050.580, 1184.920], ["met4", 2050.580, 1.000], ["met4", 2023.380, 1184.920], ["met4", 2023.380, 1.000], ["met4", 1996.180, 1184.920], ["met4", 1996.180, 1.000], ["met4", 1968.980, 1184.920], ["met4", 1968.980, 1.000], ["met4", 1941.780, 1184.920], ["met4", 1941.780, 1.000], ["met4", 1914.580, 1184.920], ["met4", 1914.580, 1.000], ["met4", 1887.380, 1184.920], ["met4", 1887.380, 1.000], ["met4", 1860.180, 1184.920], ["met4", 1860.180, 1.000], ["met4", 1832.980, 1184.920], ["met4", 1832.980, 1.000], ["met4", 1805.780, 1184.920], ["met4", 1805.780, 1.000], ["met4", 1778.580, 1184.920], ["met4", 1778.580, 1.000], ["met4", 1751.380, 1184.920], ["met4", 1751.380, 1.000], ["met4", 1724.180, 1184.920], ["met4", 1724.180, 1.000], ["met4", 1696.980, 1184.920], ["met4", 1696.980, 1.000], ["met4", 1669.780, 1184.920], ["met4", 1669.780, 1.000], ["met4", 1642.580, 1184.920], ["met4", 1642.580, 1.000], ["met4", 1615.380, 1184.920], ["met4", 1615.380, 1.000], ["met4", 1588.180, 1184.920], ["met4", 1588.180, 1.000], ["met4", 1560.980, 1184.920], ["met4", 1560.980, 1.000], ["met4", 1533.780, 1184.920], ["met4", 1533.780, 1.000], ["met4", 1506.580, 1184.920], ["met4", 1506.580, 1.000], ["met4", 1479.380, 1184.920], ["met4", 1479.380, 1.000], ["met4", 1452.180, 1184.920], ["met4", 1452.180, 1.000], ["met4", 1424.980, 1184.920], ["met4", 1424.980, 1.000], ["met4", 1397.780, 1184.920], ["met4", 1397.780, 1.000], ["met4", 1370.580, 1184.920], ["met4", 1370.580, 1.000], ["met4", 1343.380, 1184.920], ["met4", 1343.380, 1.000], ["met4", 1316.180, 1184.920], ["met4", 1316.180, 1.000], ["met4", 1288.980, 1184.920], ["met4", 1288.980, 1.000], ["met4", 1261.780, 1184.920], ["met4", 1261.780, 1.000], ["met4", 1234.580, 1184.920], ["met4", 1234.580, 1.000], ["met4", 1207.380, 1184.920], ["met4", 1207.380, 1.000], ["met4", 1180.180, 1184.920], ["met4", 1180.180, 1.000], ["met4", 1152.980, 1184.920], ["met4", 1152.980, 1.000], ["met4", 1125.780, 1184.920], ["met4", 1125.780, 1.000], ["met4", 1098.580, 1184.920], ["met4", 1098.580, 1.000], ["met4", 1071.380, 1184.920], ["met4", 1071.380, 1.000], ["met4", 1044.180, 1184.920], ["met4", 1044.180, 1.000], ["met4", 1016.980, 1184.920], ["met4", 1016.980, 1.000], ["met4", 989.780, 1184.920], ["met4", 989.780, 1.000], ["met4", 962.580, 1184.920], ["met4", 962.580, 1.000], ["met4", 935.380, 1184.920], ["met4", 935.380, 1.000], ["met4", 908.180, 1184.920], ["met4", 908.180, 1.000], ["met4", 880.980, 1184.920], ["met4", 880.980, 1.000], ["met4", 853.780, 1184.920], ["met4", 853.780, 1.000], ["met4", 826.580, 1184.920], ["met4", 826.580, 1.000], ["met4", 799.380, 1184.920], ["met4", 799.380, 1.000], ["met4", 772.180, 1184.920], ["met4", 772.180, 1.000], ["met4", 744.980, 1184.920], ["met4", 744.980, 1.000], ["met4", 717.780, 1184.920], ["met4", 717.780, 1.000], ["met4", 690.580, 1184.920], ["met4", 690.580, 1.000], ["met4", 663.380, 1184.920], ["met4", 663.380, 1.000], ["met4", 636.180, 1184.920], ["met4", 636.180, 1.000], ["met4", 608.980, 1184.920], ["met4", 608.980, 1.000], ["met4", 581.780, 1184.920], ["met4", 581.780, 1.000], ["met4", 554.580, 1184.920], ["met4", 554.580, 1.000], ["met4", 527.380, 1184.920], ["met4", 527.380, 1.000], ["met4", 500.180, 1184.920], ["met4", 500.180, 1.000], ["met4", 472.980, 1184.920], ["met4", 472.980, 1.000], ["met4", 445.780, 1184.920], ["met4", 445.780, 1.000], ["met4", 418.580, 1184.920], ["met4", 418.580, 1.000], ["met4", 391.380, 1184.920], ["met4", 391.380, 1.000], ["met4", 364.180, 1184.920], ["met4", 364.180, 1.000], ["met4", 336.980, 1184.920], ["met4", 336.980, 1.000], ["met4", 309.780, 1184.920], ["met4", 309.780, 1.000], ["met4", 282.580, 1184.920], ["met4", 282.580, 1.000], ["met4", 255.380, 1184.920], ["met4", 255.380, 1.000], ["met4", 228.180, 1184.920], ["met4", 228.180, 1.000], ["met4", 200.980, 1184.920], ["met4", 200.980, 1.000], ["met4", 173.780, 1184.920], ["met4", 173.780, 1.000], ["met4", 146.580, 1184.920], ["met4", 146.580, 1.000], ["met4", 119.380, 1184.920], ["met4", 119.380, 1.000], ["met4", 92.180, 1184.920], ["met4", 92.180, 1.000], ["met4", 64.980, 1184.920], ["met4", 64.980, 1.000], ["met4", 37.780, 1184.920], ["met4", 37.780, 1.000]]
sources.VSS = [["met5", 7005.260, 251.430], ["met5", 1.000, 251.430], ["met5", 7005.260, 1122.940], ["met5", 1.000, 1122.940], ["met5", 7005.260, 1061.550], ["met5", 1.000, 1061.550], ["met5", 7005.260, 1000.160], ["met5", 1.000, 1000.160], ["met5", 7005.260, 938.770], ["met5", 1.000, 938.770], ["met5", 7005.260, 877.380], ["met5", 1.000, 877.380], ["met5", 7005.260, 815.990], ["met5", 1.000, 815.990], ["met5", 7005.260, 754.600], ["met5", 1.000, 754.600], ["met5", 7005.260, 693.210], ["met5", 1.000, 693.210], ["met5", 7005.260, 631.820], ["met5", 1.000, 631.820], ["met5", 7005.260, 570.430], ["met5", 1.000, 570.430], ["met5", 7005.260, 509.040], ["met5", 1.000, 509.040], ["met5", 7005.260, 447.650], ["met5", 1.000, 447.650], ["met5", 7005.260, 386.260], ["met5", 1.000, 386.260], ["met5", 7005.260, 324.870], ["met5", 1.000, 324.870], ["met5", 7005.260, 263.480], ["met5", 1.000, 263.480], ["met5", 7005.260, 202.090], ["met5", 1.000, 202.090], ["met5", 7005.260, 140.700], ["met5", 1.000, 140.700], ["met5", 7005.260, 79.310], ["met5", 1.000, 79.310], ["met5", 7005.260, 17.920], ["met5", 1.000, 17.920], ["met4", 6987.380, 1184.920], ["met4", 6987.380, 1.000], ["met4", 6960.180, 1184.920], ["met4", 6960.180, 1.000], ["met4", 6932.980, 1184.920], ["met4", 6932.980, 1.000], ["met4", 6905.780, 1184.920], ["met4", 6905.780, 1.000], ["met4", 6878.580, 1184.920], ["met4", 6878.580, 1.000], ["met4", 6851.380, 1184.920], ["met4", 6851.380, 1.000], ["met4", 6824.180, 1184.920], ["met4", 6824.180, 1.000], ["met4", 6796.980, 1184.920], ["met4", 6796.980, 1.000], ["met4", 6769.780, 1184.920], ["met4", 6769.780, 1.000], ["met4", 6742.580, 1184.920], ["met4", 6742.580, 1.000], ["met4", 6715.380, 1184.920], ["met4", 6715.380, 1.000], ["met4", 6688.180, 1184.920], ["met4", 6688.180, 1.000], ["met4", 6660.980, 1184.920], ["met4", 6660.980, 1.000], ["met4", 6633.780, 1184.920], ["met4", 6633.780, 1.000], ["met4", 6606.580, 1184.920], ["met4", 6606.580, 1.000], ["met4", 6579.380, 1184.920], ["met4", 6579.380, 1.000], ["met4", 6552.180, 1184.920], ["met4", 6552.180, 1.000], ["met4", 6524.980, 1184.920], ["met4", 6524.980, 1.000], ["met4", 6497.780, 1184.920], ["met4", 6497.780, 1.000], ["met4", 6470.580, 1184.920], ["met4", 6470.580, 1.000], ["met4", 6443.380, 1184.920], ["met4", 6443.380, 1.000], ["met4", 6416.180, 1184.920], ["met4", 6416.180, 1.000], ["met4", 6388.980, 1184.920], ["met4", 6388.980, 1.000], ["met4", 6361.780, 1184.920], ["met4", 6361.780, 1.000], ["met4", 6334.580, 1184.920], ["met4", 6334.580, 1.000], ["met4", 6307.380, 1184.920], ["met4", 6307.380, 1.000], ["met4", 6280.180, 1184.920], ["met4", 6280.180, 1.000], ["met4", 6252.980, 1184.920], ["met4", 6252.980, 1.000], ["met4", 6225.780, 1184.920], ["met4", 6225.780, 1.000], ["met4", 6198.580, 1184.920], ["met4", 6198.580, 1.000], ["met4", 6171.380, 1184.920], ["met4", 6171.380, 1.000], ["met4", 6144.180, 1184.920], ["met4", 6144.180, 1.000], ["met4", 6116.980, 1184.920], ["met4", 6116.980, 1.000], ["met4", 6089.780, 1184.920], ["met4", 6089.780, 1.000], ["met4", 6062.580, 1184.920], ["met4", 6062.580, 1.000], ["met4", 6035.380, 1184.920], ["met4", 6035.380, 1.000], ["met4", 6008.180, 1184.920], ["met4", 6008.180, 1.000], ["met4", 5980.980, 1184.920], ["met4", 5980.980, 1.000], ["met4", 5953.780, 1184.920], ["met4", 5953.780, 1.000], ["met4", 5926.580, 1184.920], ["met4", 5926.580, 1.000], ["met4", 5899.380, 1184.920], ["met4", 5899.380, 1.000], ["met4", 5872.180, 1184.920], ["met4", 5872.180, 1.000], ["met4", 5844.980, 1184.920], ["met4", 5844.980, 1.000], ["met4", 5817.780, 1184.920], ["met4", 5817.780, 1.000], ["met4", 5790.580, 1184.920], ["met4", 5790.580, 1.000], ["met4", 5763.380, 1184.920], ["met4", 5763.380, 1.000], ["met4", 5736.180, 1184.920], ["met4", 5736.180, 1.000], ["met4", 5708.980, 1184.920], ["met4", 5708.980, 1.000], ["met4", 5681.780, 1184.920], ["met4", 5681.780, 1.000], ["met4", 5654.580, 1184.920], ["met4", 5654.580, 1.000], ["met4", 5627.380, 1184.920], ["met4", 5627.380, 1.000], ["met4", 5600.180, 1184.920], ["met4", 5600.180, 1.000], ["met4", 5572.980, 1184.920], ["met4", 5572.980, 1.000], ["met4", 5545.780, 1184.920], ["met4", 5545.780, 1.000], ["met4", 5518.580, 1184.920], ["met4", 5518.580, 1.000], ["met4", 5491.380, 1184.920], ["met4", 5491.380, 1.000], ["met4", 5464.180, 1184.920], ["met4", 5464.180, 1.000], ["met4", 5436.980, 1184.920], ["met4", 5436.980, 1.000], ["met4", 5409.780, 1184.920], ["met4", 5409.780, 1.000], ["met4", 5382.580, 1184.920], ["met4", 5382.580, 1.000], ["met4", 5355.380, 1184.920], ["met4", 5355.380, 1.000], ["met4", 5328.180, 1184.920], ["met4", 5328.180, 1.000], ["met4", 5300.980, 1184.920], ["met4", 5300.980, 1.000], ["met4", 5273.780, 1184.920], ["met4", 5273.780, 1.000], ["met4", 5246.580, 1184.920], ["met4", 5246.580, 1.000], ["met4", 5219.380, 1184.920], ["met4", 5219.380, 1.000], ["met4", 5192.180, 1184.920], ["met4", 5192.180, 1.000], ["met4", 5164.980, 1184.920], ["met4", 5164.980, 1.000], ["met4", 5137.780, 1184.920], ["met4", 5137.780, 1.000], ["met4", 5110.580, 1184.920], ["met4", 5110.580, 1.000], ["met4", 5083.380, 1184.920], ["met4", 5083.380, 1.000], ["met4", 5056.180, 1184.920], ["met4", 5056.180, 1.000], ["met4", 5028.980, 1184.920], ["met4", 5028.980, 1.000], ["met4", 5001.780, 1184.920], ["met4", 5001.780, 1.000], ["met4", 4974.580, 1184.920], ["met4", 4974.580, 1.000], ["met4", 4947.380, 1184.920], ["met4", 4947.380, 1.000], ["met4", 4920.180, 1184.920], ["met4", 4920.180, 1.000], ["met4", 4892.980, 1184.920], ["met4", 4892.980, 1.000], ["met4", 4865.780, 1184.920], ["met4", 4865.780, 1.000], ["met4", 4838.580, 1184.920], ["met4", 4838.580, 1.000], ["met4", 4811.380, 1184.920], ["met4", 4811.380, 1.000], ["met4", 4784.180, 1184.920], ["met4", 4784.180, 1.000], ["met4", 4756.980, 1184.920], ["met4", 4756.980, 1.000], ["met4", 4729.780, 1184.920], ["met4", 4729.780, 1.000], ["met4", 4702.580, 1184.920], ["met4", 4702.580, 1.000], ["met4", 4675.380, 1184.920], ["met4", 4675.380, 1.000], ["met4", 4648.180, 1184.920], ["met4", 4648.180, 1.000], ["met4", 4620.980, 1184.920], ["met4", 4620.980, 1.000], ["met4", 4593.780, 1184.920], ["met4", 4593.780, 1.000], ["met4", 4566.580, 1184.920], ["met4", 4566.580, 1.000], ["met4", 4539.380, 1184.920], ["met4", 4539.380, 1.000], ["met4", 4512.180, 1184.920], ["met4", 4512.180, 1.000], ["met4", 4484.980, 1184.920], ["met4", 4484.980, 1.000], ["met4", 4457.780, 1184.920], ["met4", 4457.780, 1.000], ["met4", 4430.580, 1184.920], ["met4", 4430.580, 1.000], ["met4", 4403.380, 1184.920], ["met4", 4403.380, 1.000], ["met4", 4376.180, 1184.920], ["met4", 4376.180, 1.000], ["met4", 4348.980, 1184.920], ["met4", 4348.980, 1.000], ["met4", 4321.780, 1184.920], ["met4", 4321.780, 1.000], ["met4", 4294.580, 1184.920], ["met4", 4294.580, 1.000], ["met4", 4267.380, 1184.920], ["met4", 4267.380, 1.000], ["met4", 4240.180, 1184.920], ["met4", 4240.180, 1.000], ["met4", 4212.980, 1184.920], ["met4", 4212.980, 1.000], ["met4", 4185.780, 1184.920], ["met4", 4185.780, 1.000], ["met4", 4158.580, 1184.920], ["met4", 4158.580, 1.000], ["met4", 4131.380, 1184.920], ["met4", 4131.380, 1.000], ["met4", 4104.180, 1184.920], ["met4", 4104.180, 1.000], ["met4", 4076.980, 1184.920], ["met4", 4076.980, 1.000], ["met4", 4049.780, 1184.920], ["met4", 4049.780, 1.000], ["met4", 4022.580, 1184.920], ["met4", 4022.580, 1.000], ["met4", 3995.380, 1184.920], ["met4", 3995.380, 1.000], ["met4", 3968.180, 1184.920], ["met4", 3968.180, 1.000], ["met4", 3940.980, 1184.920], ["met4", 3940.980, 1.000], ["met4", 3913.780, 1184.920], ["met4", 3913.780, 1.000], ["met4", 3886.580, 1184.920], ["met4", 3886.580, 1.000], ["met4", 3859.380, 1184.920], ["met4", 3859.380, 1.000], ["met4", 3832.180, 1184.920], ["met4", 3832.180, 1.000], ["met4", 3804.980, 1184.920], ["met4", 3804.980, 1.000], ["met4", 3777.780, 1184.920], ["met4", 3777.780, 1.000], ["met4", 3750.580, 1184.920], ["met4", 3750.580, 1.000], ["met4", 3723.380, 1184.920], ["met4", 3723.380, 1.000], ["met4", 3696.180, 1184.920], ["met4", 3696.180, 1.000], ["met4", 3668.980, 1184.920], ["met4", 3668.980, 1.000], ["met4", 3641.780, 1184.920], ["met4", 3641.780, 1.000], ["met4", 3614.580, 1184.920], ["met4", 3614.580, 1.000], ["met4", 3587.380, 1184.920], ["met4", 3587.380, 1.000], ["met4", 3560.180, 1184.920], ["met4", 3560.180, 1.000], ["met4", 3532.980, 1184.920], ["met4", 3532.980, 1.000], ["met4", 3505.780, 1184.920], ["met4", 3505.780, 1.000], ["met4", 3478.580, 1184.920], ["met4", 3478.580, 1.000], ["met4", 3451.380, 1184.920], ["met4", 3451.380, 1.000], ["met4", 3424.180, 1184.920], ["met4", 3424.180, 1.000], ["met4", 3396.980, 1184.920], ["met4", 3396.980, 1.000], ["met4", 3369.780, 1184.920], ["met4", 3369.780, 1.000], ["met4", 3342.580, 1184.920], ["met4", 3342.580, 1.000], ["met4", 3315.380, 1184.920], ["met4", 3315.380, 1.000], ["met4", 3288.180, 1184.920], ["met4", 3288.180, 1.000], ["met4", 3260.980, 1184.920], ["met4", 3260.980, 1.000], ["met4", 3233.780, 1184.920], ["met4", 3233.780, 1.000], ["met4", 3206.580, 1184.920], ["met4", 3206.580, 1.000], ["met4", 3179.380, 1184.920], ["met4", 3179.380, 1.000], ["met4", 3152.180, 1184.920], ["met4", 3152.180, 1.000], ["met4", 3124.980, 1184.920], ["met4", 3124.980, 1.000], ["met4", 3097.780, 1184.920], ["met4", 3097.780, 1.000], ["met4", 3070.580, 1184.920], ["met4", 3070.580, 1.000], ["met4", 3043.380, 1184.920], ["met4", 3043.380, 1.000], ["met4", 3016.180, 1184.920], ["met4", 3016.180, 1.000], ["met4", 2988.980, 1184.920], ["met4", 2988.980, 1.000], ["met4", 2961.780, 1184.920], ["met4", 2961.780, 1.000], ["met4", 2934.580, 1184.920], ["met4", 2934.580, 1.000], ["met4", 2907.380, 1184.920], ["met4", 2907.380, 1.000], ["met4", 2880.180, 1184.920], ["met4", 2880.180, 1.000], ["met4", 2852.980, 1184.920], ["met4", 2852.980, 1.000], ["met4", 2825.780, 1184.920], ["met4", 2825.780, 1.000], ["met4", 2798.580, 1184.920], ["met4", 2798.580, 1.000], ["met4", 2771.380, 1184.920], ["met4", 2771.380, 1.000], ["met4", 2744.180, 1184.920], ["met4", 2744.180, 1.000], ["met4", 2716.980, 1184.920], ["met4", 2716.980, 1.000], ["met4", 2689.780, 1184.920], ["met4", 2689.780, 1.000], ["met4", 2662.580, 1184.920], ["met4", 2662.580, 1.000], ["met4", 2635.380, 1184.920], ["met4", 2635.380, 1.000], ["met4", 2608.180, 1184.920], ["met4", 2608.180, 1.000], ["met4", 2580.980, 1184.920], ["met4", 2580.980, 1.000], ["met4", 2553.780, 1184.920], ["met4", 2553.780, 1.000], ["met4", 2526.580, 1184.920], ["met4", 2526.580, 1.000], ["met4", 2499.380, 1184.920], ["met4", 2499.380, 1.000], ["met4", 2472.180, 1184.920], ["met4", 2472.180, 1.000], ["met4", 2444.980, 1184.920], ["met4", 2444.980, 1.000], ["met4", 2417.780, 1184.920], ["met4", 2417.780, 1.000], ["met4", 2390.580, 1184.920], ["met4", 2390.580, 1.000], ["met4", 2363.380, 1184.920], ["met4", 2363.380, 1.000], ["met4", 2336.180, 1184.920], ["met4", 2336.180, 1.000], ["met4", 2308.980, 1184.920], ["met4", 2308.980, 1.000], ["met4", 2281.780, 1184.920], ["met4", 2281.780, 1.000], ["met4", 2254.580, 1184.920], ["met4", 2254.580, 1.000], ["met4", 2227.380, 1184.920], ["met4", 2227.380, 1.000], ["met4", 2200.180, 1184.920], ["met4", 2200.180, 1.000], ["met4", 2172.980, 1184.920], ["met4", 2172.980, 1.000], ["met4", 2145.780, 1184.920], ["met4", 2145.780, 1.000], ["met4", 2118.580, 1184.920], ["met4", 2118.580, 1.000], ["met4", 2091.380, 1184.920], ["met4", 2091.380, 1.000], ["met4", 2064.180, 1184.920], ["met4", 2064.180, 1.000], ["met4", 2036.980, 1184.920], ["met4", 2036.980, 1.000], ["met4", 2009.780, 1184.920], ["met4", 2009.780, 1.000], ["met4", 1982.580, 1184.920], ["met4", 1982.580, 1.000], ["met4", 1955.380, 1184.920], ["met4", 1955.380, 1.000], ["met4", 1928.180, 1184.920], ["met4", 1928.180, 1.000], ["met4", 1900.980, 1184.920], ["met4", 1900.980, 1.000], ["met4", 1873.780, 1184.920], ["met4", 1873.780, 1.000], ["met4", 1846.580, 1184.920], ["met4", 1846.580, 1.000], ["met4", 1819.380, 1184.920], ["met4", 1819.380, 1.000], ["met4", 1792.180, 1184.920], ["met4", 1792.180, 1.000], ["met4", 1764.980, 1184.920], ["met4", 1764.980, 1.000], ["met4", 1737.780, 1184.920], ["met4", 1737.780, 1.000], ["met4", 1710.580, 1184.920], ["met4", 1710.580, 1.000], ["met4", 1683.380, 1184.920], ["met4", 1683.380, 1.000], ["met4", 1656.180, 1184.920], ["met4", 1656.180, 1.000], ["met4", 1628.980, 1184.920], ["met4", 1628.980, 1.000], ["met4", 1601.780, 1184.920], ["met4", 1601.780, 1.000], ["met4", 1574.580, 1184.920], ["met4", 1574.580, 1.000], ["met4", 1547.380, 1184.920], ["met4", 1547.380, 1.000], ["met4", 1520.180, 1184.920], ["met4", 1520.180, 1.000], ["met4", 1492.980, 1184.920], ["met4", 1492.980, 1.000], ["met4", 1465.780, 1184.920], ["met4", 1465.780, 1.000], ["met4", 1438.580, 1184.920], ["met4", 1438.580, 1.000], ["met4", 1411.380, 1184.920], ["met4", 1411.380, 1.000], ["met4", 1384.180, 1184.920], ["met4", 1384.180, 1.000], ["met4", 1356.980, 1184.920], ["met4", 1356.980, 1.000], ["met4", 1329.780, 1184.920], ["met4", 1329.780, 1.000], ["met4", 1302.580, 1184.920], ["met4", 1302.580, 1.000], ["met4", 1275.380, 1184.920], ["met4", 1275.380, 1.000], ["met4", 1248.180, 1184.920], ["met4", 1248.180, 1.000], ["met4", 1220.980, 1184.920], ["met4", 1220.980, 1.000], ["met4", 1193.780, 1184.920], ["met4", 1193.780, 1.000], ["met4", 1166.580, 1184.920], ["met4", 1166.580, 1.000], ["met4", 1139.380, 1184.920], ["met4", 1139.380, 1.000], ["met4", 1112.180, 1184.920], ["met4", 1112.180, 1.000], ["met4", 1084.980, 1184.920], ["met4", 1084.980, 1.000], ["met4", 1057.780, 1184.920], ["met4", 1057.780, 1.000], ["met4", 1030.580, 1184.920], ["met4", 1030.580, 1.000], ["met4", 1003.380, 1184.920], ["met4", 1003.380, 1.000], ["met4", 976.180, 1184.920], ["met4", 976.180, 1.000], ["met4", 948.980, 1184.920], ["met4", 948.980, 1.000], ["met4", 921.780, 1184.920], ["met4", 921.780, 1.000], ["met4", 894.580, 1184.920], ["met4", 894.580, 1.000], ["met4", 867.380, 1184.920], ["met4", 867.380, 1.000], ["met4", 840.180, 1184.920], ["met4", 840.180, 1.000], ["met4", 812.980, 1184.920], ["met4", 812.980, 1.000], ["met4", 785.780, 1184.920], ["met4", 785.780, 1.000], ["met4", 758.580, 1184.920], ["met4", 758.580, 1.000], ["met4", 731.380, 1184.920], ["met4", 731.380, 1.000], ["met4", 704.180, 1184.920], ["met4", 704.180, 1.000], ["met4", 676.980, 1184.920], ["met4", 676.980, 1.000], ["met4", 649.780, 1184.920], ["met4", 649.780, 1.000], ["met4", 622.580, 1184.920], ["met4", 622.580, 1.000], ["met4", 595.380, 1184.920], ["met4", 595.380, 1.000], ["met4", 568.180, 1184.920], ["met4", 568.180, 1.000], ["met4", 540.980, 1184.920], ["met4", 540.980, 1.000], ["met4", 513.780, 1184.920], ["met4", 513.780, 1.000], ["met4", 486.580, 1184.920], ["met4", 486.580, 1.000], ["met4", 459.380, 1184.920], ["met4", 459.380, 1.000], ["met4", 432.180, 1184.920], ["met4", 432.180, 1.000], ["met4", 404.980, 1184.920], ["met4", 404.980, 1.000], ["met4", 377.780, 1184.920], ["met4", 377.780, 1.000], ["met4", 350.580, 1184.920], ["met4", 350.580, 1.000], ["met4", 323.380, 1184.920], ["met4", 323.380, 1.000], ["met4", 296.180, 1184.920], ["met4", 296.180, 1.000], ["met4", 268.980, 1184.920], ["met4", 268.980, 1.000], ["met4", 241.780, 1184.920], ["met4", 241.780, 1.000], ["met4", 214.580, 1184.920], ["met4", 214.580, 1.000], ["met4", 187.380, 1184.920], ["met4", 187.380, 1.000], ["met4", 160.180, 1184.920], ["met4", 160.180, 1.000], ["met4", 132.980, 1184.920], ["met4", 132.980, 1.000], ["met4", 105.780, 1184.920], ["met4", 105.780, 1.000], ["met4", 78.580, 1184.920], ["met4", 78.580, 1.000], ["met4", 51.380, 1184.920], ["met4", 51.380, 1.000], ["met4", 24.180, 1184.920], ["met4", 24.180, 1.000]]
