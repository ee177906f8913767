[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# staging writes while a command waits, on both revisions
[[extra_bench]]
top = "ktx_staging_tb"
files = ["tests/bench/ktx_staging_tb.sv"]
inc = ["tb"]
plusargs = ["+seed=1", "+seed=2"]

# an INSTALL timed from the measured command latency onto the end of a derivation, at the period that the
# command adds to every run
[[extra_bench]]
top = "ktx_install_race_tb"
files = ["tests/bench/ktx_install_race_tb.sv"]
inc = ["tb"]
plusargs = ["+seed=1"]
defines = []

# the record after a KeyUpdate, a malformed record's retire against a later INSTALL, and SET_LIMIT
# against a record taken before it
[[extra_bench]]
top = "ktx_ordering_tb"
files = ["tests/bench/ktx_ordering_tb.sv"]
inc = ["tb"]
plusargs = ["+seed=1"]
defines = []

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, so in the RTL scan_in is unread and scan_out is tied low"

# resets in test mode bypass their synchronizers
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "presetn"]
reason = "test mode takes each reset straight from its port past the synchronizers, and the tester holds it steady while the clocks pulse"

[[crossing]]
scheme = "reset"
modes = ["capture"]
from = ["u_core_reset.stage2*", "u_apb_reset.stage2*"]
reason = "each domain's synchronized reset enters the other domain through two flip-flops of that domain, as in func"

# resets in func
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn", "u_core_reset.stage2*", "u_apb_reset.stage2*"]
to = ["u_core_reset.stage*", "u_apb_reset.stage*", "u_regs.u_core_reset_pclk.stage*", "u_regs.u_apb_reset_clk.stage*"]
reason = "each reset asserts asynchronously and is released through a two-stage reset synchronizer in its own domain, and enters the other domain through two flip-flops there, which assert and release it at that domain's edges"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["*u_icg.ENA*"]
reason = "the core reset is ORed into each clock gate's enable, so that a gated register bank takes the reset too; an enable that rises late in a cycle opens the gate in the next low phase, and the reset is held for at least 4 cycles"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["presetn"]
to = ["u_regs.secret*", "u_regs.limit*", "u_regs.u_cmd_crossing.data*"]
reason = "the staging registers and the command data are not reset; presetn ends the APB access that writes them, so only a write cut by the reset can leave its word undefined, and the command data is read only while a request that the same reset clears is up"

# registers that each reset clears synchronously, in its own domain
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = [
    "lane[*].u_aes.mix_round*", "lane[*].u_aes.mix_valid*", "lane[*].u_aes.out_valid*", "lane[*].u_aes.sub_round*",
    "lane[*].u_aes.sub_valid*", "u_context.act_stage*", "u_context.act_valid*", "u_context.after_last*",
    "u_context.bad_active_q*", "u_context.bad_seen_q*", "u_context.bad_started_q*", "u_context.cand_valid_q*",
    "u_context.close_valid*", "u_context.cmd_active_q*", "u_context.cmd_clear_q*", "u_context.cmd_install_q*",
    "u_context.cmd_limit_q*", "u_context.cmd_retire_q*", "u_context.cmd_seen_q*", "u_context.cmd_started_q*",
    "u_context.ctx_rsp_valid*", "u_context.err_drop_count*", "u_context.err_drop_flow*",
    "u_context.err_mal_count*", "u_context.err_mal_flow*", "u_context.err_status*", "u_context.evt_gap_q*", "u_context.evt_valid*", "u_context.flag_bank[*].bank_flags*",
    "u_context.guard_q*", "u_context.hold_q*", "u_context.job_valid*", "u_context.limit_borrow*",
    "u_context.limit_last*", "u_context.limit_on*", "u_context.limit_one*", "u_context.limit_value*",
    "u_context.phase*", "u_context.rec_sleep_q*", "u_context.rec_wait_q*", "u_context.scan_valid_q*",
    "u_framer.cq_alloc*", "u_framer.cq_alloc_ptr*", "u_framer.cq_fill_ptr*", "u_framer.cq_hashed*",
    "u_framer.cq_head*", "u_framer.cq_issued*", "u_framer.cq_ready*", "u_framer.cq_stale*",
    "u_framer.ctx_req_stale*", "u_framer.ctx_req_valid*", "u_framer.ds_active*", "u_framer.ds_count*", "u_framer.ds_left*",
    "u_framer.issue_slot*", "u_framer.issue_valid*", "u_framer.lane_ptr*", "u_framer.rec_hash_done*",
    "u_framer.rec_out_done*", "u_framer.rec_stale*", "u_framer.rec_valid*", "u_framer.rec_write_ptr*",
    "u_framer.rec_xor_done*", "u_framer.ret_valid*", "u_framer.slot_busy*", "u_framer.slot_ct*",
    "u_framer.slot_hashed*", "u_framer.slot_key*", "u_framer.slot_sent*", "u_framer.u_hash.block*",
    "u_framer.u_hash.ghash_in_valid*", "u_framer.u_hash.ghash_start*", "u_framer.u_hash.hash_ready*",
    "u_framer.u_hash.rec_ptr*", "u_framer.u_hash.slot_ptr*", "u_framer.u_hash.state*",
    "u_framer.u_hash.tag_valid*", "u_framer.u_hash.unit_idle*", "u_framer.u_in.drop_valid*",
    "u_framer.u_in.in_valid*", "u_framer.u_in.rec_open*", "u_framer.u_in.s_axis_tready*",
    "u_framer.u_in.u_beats.count*", "u_framer.u_in.u_beats.read_ptr*", "u_framer.u_in.u_beats.write_ptr*",
    "u_framer.u_in.desc_count*", "u_framer.u_in.desc_mark*", "u_framer.u_in.desc_read_ptr*",
    "u_framer.u_in.desc_write_ptr*",
    "u_framer.u_out.m_axis_tkeep*", "u_framer.u_out.m_axis_tlast*", "u_framer.u_out.m_axis_tuser*",
    "u_framer.u_out.m_axis_tvalid*", "u_framer.u_out.rec_ptr*", "u_framer.u_out.skid_valid*",
    "u_framer.u_out.slot_ptr*", "u_framer.u_out.state*", "u_framer.u_out.unit*", "u_framer.u_xor.bad_valid*",
    "u_framer.u_xor.block*", "u_framer.u_xor.ended*", "u_framer.u_xor.faulty*", "u_framer.u_xor.rec_ptr*",
    "u_framer.u_xor.slot_ptr*", "u_framer.u_xor.state*", "u_ghash.active*", "u_ghash.busy*",
    "u_ghash.digit_count*", "u_ghash.in_ready*", "u_ghash.last_block*", "u_ghash.out_valid*",
    "u_ghash.record_open*", "u_keysched.aes_req_valid*", "u_keysched.done_valid*", "u_keysched.launch*",
    "u_keysched.next_step*", "u_keysched.state*", "u_keysched.step*", "u_keysched.u_sha.busy*",
    "u_keysched.u_sha.done*", "u_keysched.u_sha.round*", "u_regs.credits*", "u_regs.event_in_flight*",
    "u_regs.lost_core*", "u_regs.u_cmd_crossing.acknowledge*", "u_regs.u_cmd_crossing.u_request_sync.stage1*",
    "u_regs.u_cmd_crossing.u_request_sync.stage2*", "u_regs.u_credit_crossing.acknowledge*",
    "u_regs.u_credit_crossing.u_request_sync.stage1*", "u_regs.u_credit_crossing.u_request_sync.stage2*",
    "u_regs.u_event_crossing.request*", "u_regs.u_event_crossing.u_acknowledge_sync.stage1*",
    "u_regs.u_event_crossing.u_acknowledge_sync.stage2*", "u_regs.u_mirror_crossing.request*",
    "u_regs.u_mirror_crossing.u_acknowledge_sync.stage1*", "u_regs.u_mirror_crossing.u_acknowledge_sync.stage2*"
]
reason = "past its synchronizer the core reset reaches these registers, each of which it clears synchronously, through the asynchronous clear of the last stage; it is held for at least 40 ns, so a register that samples the falling edge late takes its reset value at the next edges, and the stream handshakes close with the same clear"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["presetn"]
to = [
    "u_regs.credits_owed*", "u_regs.error_flop*", "u_regs.event_lost*", "u_regs.irq_enable*", "u_regs.irq_flop*",
    "u_regs.lost_owed*", "u_regs.lost_seen*", "u_regs.mirror*", "u_regs.queue_head*", "u_regs.queue_level*",
    "u_regs.queue_tail*", "u_regs.read_flop*", "u_regs.ready_flop*", "u_regs.u_cmd_crossing.request*",
    "u_regs.u_cmd_crossing.u_acknowledge_sync.stage1*", "u_regs.u_cmd_crossing.u_acknowledge_sync.stage2*",
    "u_regs.u_credit_crossing.request*", "u_regs.u_credit_crossing.u_acknowledge_sync.stage1*",
    "u_regs.u_credit_crossing.u_acknowledge_sync.stage2*", "u_regs.u_event_crossing.acknowledge*",
    "u_regs.u_event_crossing.u_request_sync.stage1*", "u_regs.u_event_crossing.u_request_sync.stage2*",
    "u_regs.u_mirror_crossing.acknowledge*", "u_regs.u_mirror_crossing.u_request_sync.stage1*",
    "u_regs.u_mirror_crossing.u_request_sync.stage2*"
]
reason = "past its synchronizer the APB reset reaches these registers, each of which it clears synchronously, through the asynchronous clear of the last stage; it is held for at least 40 ns, so a register that samples the falling edge late takes its reset value at the next edges"

# four-phase handshakes between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_*_crossing.request*", "u_regs.u_*_crossing.acknowledge*"]
reason = "request and acknowledge of the command, event, mirror and credit handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_*_crossing.data*"]
reason = "handshake data is loaded before the request rises and held until the acknowledge returns, and is read only while the synchronized request is up"

# static drop fed from the bump array
# each rail's bumps lie 50 um apart on its M9 straps, in rows at y 25 and 75 um, with three points under each 16 um pad
[power]
mode = "func"
sources.VDD = [
    ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0], ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
    ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0], ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
    ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0], ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
    ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0], ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
    ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0], ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0],
    ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0], ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0],
    ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0], ["M9", 325.0, 69.0], ["M9", 325.0, 75.0], ["M9", 325.0, 81.0],
    ["M9", 375.0, 19.0], ["M9", 375.0, 25.0], ["M9", 375.0, 31.0], ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0],
]
sources.VSS = [
    ["M9", 50.0, 19.0], ["M9", 50.0, 25.0], ["M9", 50.0, 31.0], ["M9", 50.0, 69.0], ["M9", 50.0, 75.0], ["M9", 50.0, 81.0],
    ["M9", 100.0, 19.0], ["M9", 100.0, 25.0], ["M9", 100.0, 31.0], ["M9", 100.0, 69.0], ["M9", 100.0, 75.0], ["M9", 100.0, 81.0],
    ["M9", 150.0, 19.0], ["M9", 150.0, 25.0], ["M9", 150.0, 31.0], ["M9", 150.0, 69.0], ["M9", 150.0, 75.0], ["M9", 150.0, 81.0],
    ["M9", 200.0, 19.0], ["M9", 200.0, 25.0], ["M9", 200.0, 31.0], ["M9", 200.0, 69.0], ["M9", 200.0, 75.0], ["M9", 200.0, 81.0],
    ["M9", 250.0, 19.0], ["M9", 250.0, 25.0], ["M9", 250.0, 31.0], ["M9", 250.0, 69.0], ["M9", 250.0, 75.0], ["M9", 250.0, 81.0],
    ["M9", 300.0, 19.0], ["M9", 300.0, 25.0], ["M9", 300.0, 31.0], ["M9", 300.0, 69.0], ["M9", 300.0, 75.0], ["M9", 300.0, 81.0],
    ["M9", 350.0, 19.0], ["M9", 350.0, 25.0], ["M9", 350.0, 31.0], ["M9", 350.0, 69.0], ["M9", 350.0, 75.0], ["M9", 350.0, 81.0],
    ["M9", 400.0, 19.0], ["M9", 400.0, 25.0], ["M9", 400.0, 31.0], ["M9", 400.0, 69.0], ["M9", 400.0, 75.0], ["M9", 400.0, 81.0],
]
