include = "signoff/rop.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rop/synth/rop.v"
def = "build/rop/final/rop.def"
gds = "build/rop/final/rop.gds"

# Functional mode first, so it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's register file, with a model of our own that has the LEF's ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# Scan chains, the lockup latch and the scan ports are added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Lockup latch and the reserved bits of the quad word
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the clk and ring_clk flops of scan chain 7"

[[allow]]
what = "unread_input"
names = ["quad_data[348]", "quad_data[349]", "quad_data[350]", "quad_data[351]"]
reason = "reserved bits of the quad word, sent as zero and ignored by the specification"

# Ring-to-core FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_fifo.read_gray", "u_cfg.u_fifo.write_gray"]
gated_by = ["u_resets.fifo_hold", "u_resets.u_hold_sync.second"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer of the other side; each side's synchronizer is cleared with its pointer by the FIFO's reset, which the clk side's hold and the ring side's copy of it (the hold entry below) keep asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_banks.g_state[*].commits_gray", "u_cfg.u_banks.commits_hidden"]
reason = "count of each bank's applied COMMITs, Gray-coded so that between resets each step moves one bit, and a bit that makes the ring side read 0 from two clk edges before rst clears the counts to two edges after, so that the clear's step of several bits is never read; all into one two-flop synchronizer of the ring side, read there over the ring"

# FIFO reset hold
[[crossing]]
scheme = "synchroniser"
from = ["u_resets.fifo_hold", "u_resets.ring_beat"]
reason = "the clk side's hold of the FIFO reset into a two-flop synchronizer of ring_clk, and a bit that the ring side changes at every ring_clk edge back into one of clk, where each change counts an edge and the fourth edge counted after the reset ends the hold"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_fifo.g_entry[*].value"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into two-flop synchronizers of its own domain and of the FIFO's two sides; the FIFO's clk side holds its reset on to the ring_clk side until it has counted four ring_clk edges after the reset, which the hold entry above covers"

# The workload run gives the activity, over its sustained window, and the GPU's bumps feed the
# grid (written by scripts/bumps.py from the final layout)
[power]
workload = "test=workload"
from_ns = "rate_window_start_ns"
to_ns = "rate_window_end_ns"
sources.VDD = [
    # bump at 2.88 12.64
    ["M9", 8.160, 8.160],
    ["M9", 8.160, 16.160],
    # bump at 42.88 12.64
    ["M9", 40.160, 8.160],
    ["M9", 40.160, 16.160],
    ["M9", 48.160, 8.160],
    ["M9", 48.160, 16.160],
    # bump at 82.88 12.64
    ["M9", 80.160, 8.160],
    ["M9", 80.160, 16.160],
    ["M9", 88.160, 8.160],
    ["M9", 88.160, 16.160],
    # bump at 122.88 12.64
    ["M9", 120.160, 8.160],
    ["M9", 120.160, 16.160],
    ["M9", 128.160, 8.160],
    ["M9", 128.160, 16.160],
    # bump at 162.88 12.64
    ["M9", 160.160, 8.160],
    ["M9", 160.160, 16.160],
    ["M9", 168.160, 8.160],
    ["M9", 168.160, 16.160],
    # bump at 2.88 52.64
    ["M9", 8.160, 48.160],
    ["M9", 8.160, 56.160],
    # bump at 42.88 52.64
    ["M9", 40.160, 48.160],
    ["M9", 40.160, 56.160],
    ["M9", 48.160, 48.160],
    ["M9", 48.160, 56.160],
    # bump at 82.88 52.64
    ["M9", 80.160, 48.160],
    ["M9", 80.160, 56.160],
    ["M9", 88.160, 48.160],
    ["M9", 88.160, 56.160],
    # bump at 122.88 52.64
    ["M9", 120.160, 48.160],
    ["M9", 120.160, 56.160],
    ["M9", 128.160, 48.160],
    ["M9", 128.160, 56.160],
    # bump at 162.88 52.64
    ["M9", 160.160, 48.160],
    ["M9", 160.160, 56.160],
    ["M9", 168.160, 48.160],
    ["M9", 168.160, 56.160],
    # bump at 2.88 92.64
    ["M9", 8.160, 88.160],
    ["M9", 8.160, 96.160],
    # bump at 42.88 92.64
    ["M9", 40.160, 88.160],
    ["M9", 40.160, 96.160],
    ["M9", 48.160, 88.160],
    ["M9", 48.160, 96.160],
    # bump at 82.88 92.64
    ["M9", 80.160, 88.160],
    ["M9", 80.160, 96.160],
    ["M9", 88.160, 88.160],
    ["M9", 88.160, 96.160],
    # bump at 122.88 92.64
    ["M9", 120.160, 88.160],
    ["M9", 120.160, 96.160],
    ["M9", 128.160, 88.160],
    ["M9", 128.160, 96.160],
    # bump at 162.88 92.64
    ["M9", 160.160, 88.160],
    ["M9", 160.160, 96.160],
    ["M9", 168.160, 88.160],
    ["M9", 168.160, 96.160],
]
sources.VSS = [
    # bump at 22.88 32.64
    ["M9", 20.160, 28.160],
    ["M9", 20.160, 36.160],
    ["M9", 28.160, 28.160],
    ["M9", 28.160, 36.160],
    # bump at 62.88 32.64
    ["M9", 60.160, 28.160],
    ["M9", 60.160, 36.160],
    ["M9", 68.160, 28.160],
    ["M9", 68.160, 36.160],
    # bump at 102.88 32.64
    ["M9", 100.160, 28.160],
    ["M9", 100.160, 36.160],
    ["M9", 108.160, 28.160],
    ["M9", 108.160, 36.160],
    # bump at 142.88 32.64
    ["M9", 140.160, 28.160],
    ["M9", 140.160, 36.160],
    ["M9", 148.160, 28.160],
    ["M9", 148.160, 36.160],
    # bump at 182.88 32.64
    ["M9", 180.160, 28.160],
    ["M9", 180.160, 36.160],
    # bump at 22.88 72.64
    ["M9", 20.160, 68.160],
    ["M9", 20.160, 76.160],
    ["M9", 28.160, 68.160],
    ["M9", 28.160, 76.160],
    # bump at 62.88 72.64
    ["M9", 60.160, 68.160],
    ["M9", 60.160, 76.160],
    ["M9", 68.160, 68.160],
    ["M9", 68.160, 76.160],
    # bump at 102.88 72.64
    ["M9", 100.160, 68.160],
    ["M9", 100.160, 76.160],
    ["M9", 108.160, 68.160],
    ["M9", 108.160, 76.160],
    # bump at 142.88 72.64
    ["M9", 140.160, 68.160],
    ["M9", 140.160, 76.160],
    ["M9", 148.160, 68.160],
    ["M9", 148.160, 76.160],
    # bump at 182.88 72.64
    ["M9", 180.160, 68.160],
    ["M9", 180.160, 76.160],
    # bump at 22.88 112.64
    ["M9", 20.160, 108.160],
    ["M9", 20.160, 116.160],
    ["M9", 28.160, 108.160],
    ["M9", 28.160, 116.160],
    # bump at 62.88 112.64
    ["M9", 60.160, 108.160],
    ["M9", 60.160, 116.160],
    ["M9", 68.160, 108.160],
    ["M9", 68.160, 116.160],
    # bump at 102.88 112.64
    ["M9", 100.160, 108.160],
    ["M9", 100.160, 116.160],
    ["M9", 108.160, 108.160],
    ["M9", 108.160, 116.160],
    # bump at 142.88 112.64
    ["M9", 140.160, 108.160],
    ["M9", 140.160, 116.160],
    ["M9", 148.160, 108.160],
    ["M9", 148.160, 116.160],
    # bump at 182.88 112.64
    ["M9", 180.160, 108.160],
    ["M9", 180.160, 116.160],
]
