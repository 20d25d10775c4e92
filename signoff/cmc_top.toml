# Sign-off configuration of the top
include = "signoff/cmc_top.limits.toml"
design = "designs/cmc_top.json"
patience = 6

[vars]
build = "build/cmc_top"
corr = "build/cmc_corr"
# The partition's whole sign-off run, which levels and the decks read for its GDS
corr_report = "build/signoff/cmc_corr/report.json"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Scan ports in shift take half the 40 ns period. The shift copies of the
# functional budgets keep the locked figures in every mode.
[[timing.port]]
name = "scan_*"
modes = ["shift", "shift_fresh"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in[8]"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out[8]"
output_ns = [0.0, 20.0]

[[timing.port]]
name = "vin*"
modes = ["shift", "shift_fresh"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "vout*"
modes = ["shift", "shift_fresh"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "bus_in_*"
modes = ["shift", "shift_fresh"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "bus_out_*"
modes = ["shift", "shift_fresh"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_in_*"
modes = ["shift", "shift_fresh"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift", "shift_fresh"]
output_ns = [0.0, 16.0]

# Remaining ports (clocks, resets, test controls) represent the chip's
# neighbours: a strong driver and a short wire
[[timing.port]]
name = "*"
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_8"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "cmc_corr"
lef = "$corr/handoff/cmc_corr.lef"
gds = "$corr/6_final.gds"
lib = { slow = "$corr/handoff/cmc_corr_slow.lib", typical = "$corr/handoff/cmc_corr_typ.lib", fast = "$corr/handoff/cmc_corr_fast.lib" }
report = "$corr_report"

[[mode]]
name = "func"
sdc = ["constraints/cmc_top_func.sdc"]
vars = { AGED = "1" }

[[mode]]
name = "func_fresh"
sdc = ["constraints/cmc_top_func.sdc"]
vars = { AGED = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/cmc_top_shift.sdc"]
vars = { AGED = "1" }

[[mode]]
name = "shift_fresh"
sdc = ["constraints/cmc_top_shift.sdc"]
vars = { AGED = "0" }

# In functional mode (scan_en = 0) a partition ignores its scan_in pins; the partition's
# own equiv and rtl checks show this with scan_in listed as inserted ports. The RTL ties
# the pins to 0, and the layout drives them from the chains' lockup latches, so the
# comparison holds them at the RTL's 0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_corr*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the placement flow"

# The partitions release their reset through their own synchroniser (u_reset_sync),
# which the partition's run judges
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_corr0.rst_n", "u_corr1.rst_n", "u_corr2.rst_n", "u_corr3.rst_n"]
modes = ["func", "func_fresh"]
reason = "reset pin of a hardened partition, synchronised inside it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "func_fresh"]
reason = "asynchronous resets, each released through its domain's synchroniser"

# Ring access crossing (top_cdc)
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge", "u_cdc.request"]
reason = "four-phase request and acknowledge, each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.stage2"]
to = ["u_cdc.u_ring_reset_core.stage1"]
reason = "the ring reset's level reaches the core side through a two-flop synchroniser, whose output clears the core side's handshake at a clk edge, both as the reset asserts and as it releases"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the core reset asserts the ring side's reset synchroniser, whose output clears only the request toward the core, which the core's request synchroniser alone reads; the station and its pending state see the reset through the link synchroniser and clear at a ring_clk edge, and the release is synchronised to ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_addr", "u_ring.request_wdata"]
to = ["u_cdc.core_write", "u_cdc.core_addr", "u_cdc.core_wdata"]
reason = "held by the ring side while the request is up, captured on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_rdata"]
to = ["u_cdc.ring_rdata"]
reason = "held in top_regs while the acknowledge is up, captured on the synchronised acknowledge"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
