# Kuopio-NR sign-off, the implementation's part
include = ["signoff/kuopio_nr.limits.toml", "signoff/kuopio_nr.feed_points.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# functional mode, scan_en low
[[mode]]
name = "func"
sdc = ["constraints/kuopio_nr.sdc"]
vars = { SDC_MODE = "func" }

# scan shift, scan_en high, both clocks at 10 ns
[[mode]]
name = "shift"
sdc = ["constraints/kuopio_nr.sdc"]
vars = { SDC_MODE = "shift" }

# In shift the functional ports keep their functional budgets, so that every port is timed in both modes.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "region_*"
modes = ["shift"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In func the scan ports are quiet, but the first and last flop of each chain are functional flops, so
# they keep the pixel ports' budget (the clk_csr chain keeps the register port's 5 ns).
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.380]

# SRAMs from the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

# the kit's model of the register file has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# scan: flops swapped and chains stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by clock leaf and location after global placement"

# register port bits that no register field reaches
[[allow]]
what = "constant_output"
names = ["csr_rdata[28]", "csr_rdata[29]", "csr_rdata[31]"]
reason = "no register field reaches above bit 27, and the block identity 0x4B4E5201 holds zeros in these bits, so they always read zero"

[[allow]]
what = "unread_input"
names = ["csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no writable register field reaches above bit 27, so these bits are never stored"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_csr_n"]
modes = ["func"]
reason = "asynchronous outside pins, each into the two-flop synchronizer of its own domain"

# In shift scan_en is timed and free, so the synchronizers' first stage takes the reset on D as well.
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_csr_n"]
modes = ["shift"]
reason = "asynchronous outside pins, each into the two-flop synchronizer of its own domain, which in shift is also reached through the scan mux's D side"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_level", "u_csr.acknowledge_level"]
reason = "four-phase request and acknowledge levels, each into a knr_sync of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_csr.port_we", "u_csr.port_addr", "u_csr.port_wdata", "u_csr.read_data"]
reason = "held while the handshake is open and sampled only after the synchronized request or acknowledge"
