include = "signoff/cpu_core.limits.toml"
design = "designs/cpu_core.json"
# Each judged database (start, null edit, output) is a run of its own name.
name = "cpu_core-$run"

[vars]
run = "start"
db = "build/cpu_core/full/results/asap7/cpu_core/base/6_final.odb"
gds = "build/cpu_core/full/results/asap7/cpu_core/base/6_final.gds"
synth = "build/cpu_core/full/results/asap7/cpu_core/base/1_2_yosys.v"
core_period_ps = ""

[files]
synth = "$synth"
odb = "$db"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["tests/cases/cpu_core/sdc/cpu_core_func.sdc"]
vars = { CPU_CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "bus"
sdc = ["tests/cases/cpu_core/sdc/cpu_core_bus.sdc"]
vars = { CPU_CORE_PERIOD_PS = "$core_period_ps" }

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/cpu_core/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tests/cases/cpu_core/models/fakeram7_64x21.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_bus_n", "rst_dbg_n"]
reason = "asynchronous reset inputs, each taken through its own domain's reset synchroniser for assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from = ["*u_bus_link.request", "*u_bus_link.acknowledge", "*u_bus_link.need", "*u_dbg_link.request", "*u_dbg_link.acknowledge", "*u_dbg_link.need", "*u_bus_link.main_ready", "*u_dbg_link.main_ready"]
reason = "lines of the two reset handshakes, which pass a domain's reset to the far side of each of its crossings through a synchroniser there, for assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from = ["*u_request_fifo.write_gray", "*u_request_fifo.read_gray", "*u_response_fifo.write_gray", "*u_response_fifo.read_gray", "*u_response_fifo.write_count[2]", "*u_request_fifo.read_count[2]"]
reason = "Gray pointers of the asynchronous FIFOs; where synthesis merged a Gray count's top bit with the binary count's, which is the same bit, the flop has the binary count's name"

[[crossing]]
scheme = "synchroniser"
from = ["*u_debug_unit.request", "*u_debug_target.acknowledge"]
reason = "request and acknowledge lines of the four-phase debug handshake"

[[crossing]]
scheme = "synchroniser"
from = ["*u_pipeline.running"]
reason = "run state of the core, brought to clk_dbg as dbg_halted"

[[crossing]]
scheme = "qualified"
from = ["*u_request_fifo.entry", "*u_response_fifo.entry"]
reason = "FIFO words, read through a mux that the synchronised write pointer selects"

[[crossing]]
scheme = "qualified"
from = ["*u_debug_unit.request_op", "*u_debug_unit.request_addr", "*u_debug_unit.request_wdata", "*u_debug_target.answer"]
reason = "debug request and answer words, held until the handshake line that announces them has been synchronised"
