`timescale 1ns/1ps

// Runs the locked bench unchanged and prints the core-side moments that its
// cases aim at, one REACH line each: clk cycle, pclk cycle, kind, fields.
module ktx_reach_tb;

ktx_tb bench ();

bit input_first;
bit output_first;
bit ready_before;
bit irq_before;
bit cmd_valid_before;
int blocked;
int dispatch_waits;

initial begin
  input_first = 1;
  output_first = 1;
  ready_before = 0;
  irq_before = 0;
  cmd_valid_before = 0;
  blocked = 0;
  dispatch_waits = 0;
end

function automatic void note(input string text);
  $display("REACH %0d %0d %s", bench.clk_cycle, bench.pclk_cycle, text);
endfunction

// stream ports
always @(posedge bench.clk) begin
  if (!bench.rst_n) begin
    input_first = 1;
    output_first = 1;
  end else begin
    if (bench.s_axis_tvalid && bench.s_axis_tready) begin
      if (input_first)
        note($sformatf("in %0d %0d %0d", bench.s_axis_tuser[7:0], bench.s_axis_tuser[30:16], bench.s_axis_tuser[31]));
      input_first = bench.s_axis_tlast;
    end
    if (bench.m_axis_tvalid && bench.m_axis_tready) begin
      if (output_first) note($sformatf("out %0d %0d", bench.m_axis_tuser[7:0], bench.m_axis_tuser[8]));
      output_first = bench.m_axis_tlast;
    end
  end

  if (bench.s_axis_tready && !ready_before) note($sformatf("ready %0d", bench.s_axis_tvalid));
  ready_before = bench.s_axis_tready;

  // runs of input backpressure, printed as they end
  if (bench.rst_n && bench.s_axis_tvalid && !bench.s_axis_tready) blocked++;
  else if (blocked > 0) begin
    note($sformatf("blocked %0d", blocked));
    blocked = 0;
  end
end

// context manager and key schedule
always @(posedge bench.clk) begin
  if (bench.dut.u_context.ctx_req_valid && bench.dut.u_context.ctx_req_ready)
    note($sformatf("start %0d %0d", bench.dut.u_context.ctx_req_flow, bench.dut.u_context.ctx_req_update));
  if (bench.dut.u_context.flag_we) note($sformatf("flag %0d", bench.dut.u_context.flag_flow));
  if (bench.dut.u_context.event_clear)
    note($sformatf("clear %0d %0d", bench.dut.u_context.evt_flow, bench.dut.u_context.evt_kind));
  if (bench.dut.u_context.job_valid && bench.dut.u_context.job_ready)
    note($sformatf("job %0d %0d", bench.dut.u_context.job_flow, bench.dut.u_context.job_kind));
  if (bench.dut.u_context.done_valid && bench.dut.u_context.done_ready)
    note($sformatf("done %0d %0d", bench.dut.u_context.done_flow, bench.dut.u_context.done_kind));
  if (bench.dut.u_context.cmd_valid && !cmd_valid_before)
    note($sformatf("command %0d %0d", bench.dut.u_context.cmd_op, bench.dut.u_context.cmd_flow));
  if (bench.dut.u_context.cmd_valid && bench.dut.u_context.cmd_ready)
    note($sformatf("taken %0d %0d", bench.dut.u_context.cmd_op, bench.dut.u_context.cmd_flow));
  cmd_valid_before = bench.dut.u_context.cmd_valid;
  if (bench.dut.u_context.drop_valid) note($sformatf("drop %0d", bench.dut.u_context.drop_flow));
  // the dispatcher holding a block for a busy slot, printed as each wait ends
  if (bench.dut.u_framer.can_load && bench.dut.u_framer.head_ready && bench.dut.u_framer.issue_busy) dispatch_waits++;
  else if (dispatch_waits > 0) begin
    note($sformatf("slot_wait %0d", dispatch_waits));
    dispatch_waits = 0;
  end
  if (bench.dut.u_regs.evt_src_valid && bench.dut.u_regs.evt_src_ready) note("crossing");
end

// apb port and the event queue
always @(posedge bench.pclk) begin
  // the completing edge, read from the register block's own ready flop
  if (bench.dut.u_regs.ready_flop && bench.presetn)
    note($sformatf("apb %0d %03x %08x %0d", bench.dut.apb_pwrite, bench.dut.apb_paddr,
                   bench.dut.apb_pwrite ? bench.dut.apb_pwdata : bench.dut.apb_prdata, bench.dut.apb_pslverr));
  if (bench.dut.u_regs.evt_dst_valid && bench.dut.u_regs.evt_dst_ready) note("queued");
  if (bench.irq === 1'b1 && !irq_before) note("irq");
  irq_before = bench.irq === 1'b1;
end

always @(bench.rst_n) note($sformatf("rst_n %0d %0.3f", bench.rst_n, $realtime));
always @(bench.presetn) note($sformatf("presetn %0d %0.3f", bench.presetn, $realtime));

endmodule
