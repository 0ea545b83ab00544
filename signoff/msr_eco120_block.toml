include = ["signoff/msr.limits.toml", "signoff/msr_power.toml"]
design = "design.json"

# A round's database can stand in for the final one: -D database=build/msr_eco120/round1
[vars]
database = "build/msr_eco120/6_final"
base = "build/msr/6_final.odb"

[files]
synth = "build/msr/1_synth.v"
odb = "$database.odb"
gds = "$database.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ECO RULES
# The routed 115.2 MHz database is the start. Sizes and buffers may change and
# cells may move; the clock tree's topology, the registers and the pins stay.
[frozen]
start = "$base"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the 120 MHz revision is a timing ECO of the routed 115.2 MHz database"

[[goal]]
figure = "period_ns"
max = 8.333

# MODES
# clk_period is read by constraints/msr_clocks.sdc ahead of its default of 8.680 ns.
[[mode]]
name = "func"
sdc = ["constraints/msr_clocks.sdc", "constraints/msr_func.sdc", "constraints/msr_ports.sdc", "constraints/msr_crossings.sdc"]
vars = { clk_period = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/msr_clocks.sdc", "constraints/msr_shift.sdc", "constraints/msr_ports.sdc", "constraints/msr_crossings.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# POWER
# The bench takes the first period_ns it is given, so the workload runs at the
# 120 MHz period ahead of the one that design.json adds.
[power]
workload = "test=workload +period_ns=8.333"

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers sit at word addresses, so the byte lanes of paddr are ignored, and no register has a field above bit 15"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its domain's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request_reg", "u_config_cdc.acknowledge_reg", "u_config_cdc.reload_request_reg", "u_status_cdc.request_reg", "u_status_cdc.acknowledge_reg"]
reason = "four-phase request and acknowledge of the configuration and status crossings, and the reload request after rst_n, each through msr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.transfer[*]_reg"]
reason = "the transfer register holds still while the request is raised, and the clk side loads it only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.held[*]_reg"]
reason = "the held snapshot is loaded only while no handshake runs and holds still until the acknowledge, and the pclk side loads it only under the synchronized request"
