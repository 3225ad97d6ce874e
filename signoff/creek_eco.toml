include = ["signoff/creek.limits.toml", "signoff/creek.power.toml"]
design = "eco/design.json"

[files]
synth = "build/creek_eco/synth/creek.v"
odb = "build/creek_eco/final/creek.odb"
gds = "build/creek_eco/final/creek.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
max_fanout = 8

# Shift mode keeps the functional budgets, so that no path from a port goes untimed.
[[timing.port]]
name = "rc_*"
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "sv_*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is added after synthesis (scan replacement before the grid, chains stitched after placement), so equivalence compares functional mode with scan_en low. scan_mode stays free, because its reset bypass is in the RTL and is proved with the rest."

[[crossing]]
scheme = "other"
from = ["srst_n", "rrst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset_sync instances to give the tester the resets. In test mode srst_n and rrst_n therefore reach the clear pin of every register of their domain without a synchronizer. The bypass is never set in functional operation."

[[crossing]]
scheme = "reset"
from = ["srst_n", "rrst_n"]
modes = ["func"]
reason = "Both resets assert asynchronously and are released through the two flops of u_srst_sync (sclk) and u_rrst_sync (rclk). The rclk side learns of an sclk reset through the sclk_up handshake of the synchroniser entries below. The one rclk register that the synchronized sclk reset clears is the copy of reset_ack sent to the sclk side (next entry)."

[[crossing]]
scheme = "other"
from = ["u_srst_sync.stage2_q"]
to = ["u_ring_node.reset_ack"]
reason = "The sclk reset clears the copy of the reset acknowledge that crosses to the sclk side, so that the sclk side can take only an acknowledge raised at an rclk edge after its own reset ended. The register's only load is the first flop of u_wedge_seq.u_reset_ack_sync, which the same reset holds while the clear is active and which synchronizes the register after the release, a recovery miss against rclk included. The ring node's own logic reads its other copy (ack_held), so the clear never reaches it. The handshakes run of the bench places short srst_n pulses in the rclk cycles around the handshake."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.servo_enable", "u_ring_node.clear_req", "u_ring_node.arm_req", "u_ring_node.cap_req", "u_ring_node.snap_req", "u_ring_node.reset_ack"]
reason = "Ring levels into sclk (SERVO_EN, the status-clear, capture-arm, capture-read and snapshot requests, and the acknowledge of an sclk reset). Each is a register output into its own sync_bit pair in wedge_seq. The requests are four-phase handshakes with the acknowledges of the next entry. wedge_seq acts on a request only while sclk_up is high, and the ring raises reset_ack only an rclk cycle after every request is low and only after the sclk reset has ended, so no request from before an sclk reset is taken."

[[crossing]]
scheme = "synchroniser"
from = ["u_wedge_seq.clear_ack", "u_wedge_seq.arm_ack", "u_capture_store.read_ack", "u_wedge_seq.snap_ack", "u_wedge_seq.servo_idle", "u_wedge_seq.capture_busy", "u_wedge_seq.capture_done", "u_wedge_seq.sclk_up"]
reason = "sclk levels into rclk (the status-clear, capture-arm, capture-read and snapshot acknowledges, SERVO_IDLE, CAPTURE_BUSY, CAPTURE_DONE and sclk_up, which every sclk reset drops until the ring acknowledges it). Each is a register output into its own sync_bit pair in ring_node. CAPTURE_BUSY and CAPTURE_DONE change together, so the ring takes them into STATUS only as a pair that both synchronizers showed at two successive edges."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.tid_start", "u_ring_node.tid_len", "u_ring_node.tid_level", "u_ring_node.f1_start", "u_ring_node.f2_start", "u_ring_node.field_len", "u_ring_node.chevron_k", "u_ring_node.cons_limit"]
reason = "Window and chevron configuration held in the ring registers. wedge_seq copies it only while the synchronized SERVO_EN is high and no wedge is in flight, and the ring refuses writes to these registers unless SERVO_EN is 0 and the sclk side is idle or in reset, so they are stable when the copy is taken. A copy taken while rrst_n clears them is dropped, because a copy is used only after the enable has stayed high four more cycles."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cap_reader", "u_ring_node.cap_word"]
reason = "Capture read address (reader and word), loaded by the ring one rclk cycle before it raises the read request. Neither has a reset, and a new read is loaded only after the ring has seen the previous acknowledge fall, which follows the synchronized request's fall, so both are unchanged while the synchronized request is high whatever either reset does. The capture store enables the macro and loads the read data only from the synchronized request (cap_req_sync), which it takes only while sclk_up is high."

[[crossing]]
scheme = "qualified"
from = ["u_capture_store.read_data"]
reason = "Capture read data, registered once for each read and then held, with no reset, until the next read. The ring node takes it into the response frame only while the synchronized acknowledge (u_ring_node.u_sync_cap_ack) is high."

[[crossing]]
scheme = "qualified"
from = ["u_wedge_seq.snap_counts"]
to = ["u_ring_node.counts"]
reason = "Counter snapshot, loaded at the sclk edge that raises the snapshot acknowledge and held, with no reset, until the next request. The ring node copies it only while the synchronized acknowledge (u_ring_node.u_sync_snap_ack) is high. After an sclk reset the sclk side reloads it only for a request raised after the reset handshake, which the ring raises only once its synchronized acknowledge is low, so a copy never meets a load."

[[coverage.exclude]]
module = "gate_monitor"
reason = "simulation-only checker of the clock gates: region_name is called only from the message of a failing assertion, and the final summary skips its figures only in a run that never leaves sclk reset, so neither runs on a passing design"

[[coverage.exclude]]
module = "ring_node"
text = ["default: begin"]
reason = "the frame state machine leaves reset in IDLE and only ever assigns its six named states, so codes 6 and 7 and the default arm of its case are unreachable"

# FROZEN DESIGN
# Release 1.2.1 is a metal-only change on release 1.2's final database: spares are rewired and the two
# replaced start cells stay in place with their inputs tied, so only the netlist, the logic and the
# wiring of the rerouted nets change.
[frozen]
start = "build/creek/final/creek.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# ECO GOALS
# Every gate of the change is a spare already placed, and no diode, buffer or fill is added.
[[goal]]
figure = "cells_added"
max = 0

# Spares are rewired where they stand and the replaced start cells keep their sites.
[[goal]]
figure = "cells_moved"
max = 0

# The patch adds no register, so the latency stays at the base's 21 cycles.
[[goal]]
figure = "bench_max_position_latency_cycles"
min = 21
max = 21

# The 17 patched nets, the tie nets of the used spares among them, and the neighbours that the router
# moved while it routed them with the port and trunk nets: 31 on the first release 1.2 database. The
# bound leaves room for the router's spread between databases (release 1.1's change rerouted 20 to 41
# nets on three of them) and for a round with a spare diode (49 on a test database routed without ECO
# rounds).
[[goal]]
figure = "nets_rerouted"
max = 50
