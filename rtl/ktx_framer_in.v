module ktx_framer_in #(
  parameter DEPTH = 8,
  parameter DESC_DEPTH = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [127:0] s_axis_tdata,
  input  wire [15:0]  s_axis_tkeep,
  input  wire [31:0]  s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output reg          s_axis_tready,
  input  wire [65:0]  limit_terms,
  input  wire         close_valid,
  input  wire [7:0]   close_flow,
  output wire         beat_valid,
  output wire [127:0] beat_data,
  output wire         beat_end,
  output wire         beat_bad,
  input  wire         beat_pop,
  output wire         desc_valid,
  output wire [7:0]   desc_flow,
  output wire [7:0]   desc_type,
  output wire [14:0]  desc_length,
  output wire         desc_update,
  output wire [65:0]  desc_limit,
  output wire         desc_closed,
  input  wire         desc_pop,
  output reg          drop_valid,
  output reg  [7:0]   drop_flow
);

  localparam AW = $clog2(DEPTH);
  localparam DW = $clog2(DESC_DEPTH);

  // port registers
  reg         in_valid;
  reg [127:0] in_data;
  reg [15:0]  in_keep;
  reg [31:0]  in_user;
  reg         in_last;

  always @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
    in_user <= s_axis_tuser;
    in_last <= s_axis_tlast;
  end

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= s_axis_tvalid && s_axis_tready;
  end

  // record framing
  reg        rec_open;
  reg        rec_fault;
  reg        rec_past;
  reg [9:0]  rec_index;
  reg [9:0]  rec_final;
  reg [3:0]  rec_tail;

  wire [14:0] user_length = in_user[30:16];
  wire        length_fault = (user_length == 15'd0) || (user_length > 15'd16384);
  wire        first = !rec_open;

  wire        cur_fault = first ? length_fault : rec_fault;
  wire        cur_past = first ? 1'b0 : rec_past;
  wire [9:0]  cur_index = first ? 10'd0 : rec_index;
  wire [9:0]  cur_final = first ? user_length[13:4] - {9'd0, user_length[3:0] == 4'd0} : rec_final;
  wire [3:0]  cur_tail = first ? user_length[3:0] : rec_tail;
  wire        at_final = (cur_index == cur_final);

  // packing checks
  wire [15:0] tail_keep = (cur_tail == 4'd0) ? 16'hffff : ((16'd1 << cur_tail) - 16'd1);
  wire [15:0] want_keep = at_final ? tail_keep : 16'hffff;
  wire        keep_bad = (in_keep != want_keep);
  wire        last_bad = in_last ^ at_final;

  wire        store = in_valid && !cur_fault && !cur_past;
  wire        desc_push = in_valid && first && !length_fault;

  always @(posedge clk) begin
    if (!rst_n)
      rec_open <= 1'b0;
    else if (in_valid)
      rec_open <= !in_last;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      rec_fault <= cur_fault;
      rec_past <= cur_past || at_final;
      rec_index <= cur_index + 10'd1;
      rec_final <= cur_final;
      rec_tail <= cur_tail;
    end
  end

  // length fault report
  always @(posedge clk) begin
    if (!rst_n)
      drop_valid <= 1'b0;
    else
      drop_valid <= in_valid && first && length_fault;
  end

  always @(posedge clk) begin
    if (in_valid && first)
      drop_flow <= in_user[7:0];
  end

  // beat and descriptor queues
  wire [AW:0] beat_level;
  wire [DW:0] desc_level;
  wire        beat_empty;
  wire        desc_empty;

  ktx_fifo #(
    .WIDTH(130),
    .DEPTH(DEPTH)
  ) u_beats (
    .clk(clk),
    .rst_n(rst_n),
    .push(store),
    .push_data({keep_bad || last_bad, in_last || at_final, in_data}),
    .pop(beat_pop),
    .head({beat_bad, beat_end, beat_data}),
    .empty(beat_empty),
    .level(beat_level)
  );

  // descriptor queue; a record is tied to its flow's connection when its first beat is taken, so an
  // INSTALL or RETIRE of the flow acting after that marks its descriptor
  localparam integer DESC_LAST_ENTRY = DESC_DEPTH - 1;
  localparam [DW-1:0] DESC_LAST = DESC_LAST_ENTRY[DW-1:0];

  reg [97:0]           desc_entry [0:DESC_DEPTH-1];
  reg [DESC_DEPTH-1:0] desc_mark;
  reg [DW-1:0]         desc_write_ptr;
  reg [DW-1:0]         desc_read_ptr;
  reg [DW:0]           desc_count;
  integer              d;

  assign {desc_limit, desc_update, desc_length, desc_type, desc_flow} = desc_entry[desc_read_ptr];
  assign desc_closed = desc_mark[desc_read_ptr];
  assign desc_empty = (desc_count == 0);
  assign desc_level = desc_count;

  always @(posedge clk) begin
    if (desc_push)
      desc_entry[desc_write_ptr] <= {limit_terms, in_user[31], user_length, in_user[15:8], in_user[7:0]};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_mark <= {DESC_DEPTH{1'b0}};
    end else begin
      for (d = 0; d < DESC_DEPTH; d = d + 1) begin
        if (desc_push && desc_write_ptr == d[DW-1:0])
          desc_mark[d] <= close_valid && close_flow == in_user[7:0];
        else if (close_valid && close_flow == desc_entry[d][7:0])
          desc_mark[d] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_write_ptr <= {DW{1'b0}};
      desc_read_ptr <= {DW{1'b0}};
      desc_count <= {(DW+1){1'b0}};
    end else begin
      if (desc_push)
        desc_write_ptr <= (desc_write_ptr == DESC_LAST) ? {DW{1'b0}} : desc_write_ptr + 1'b1;
      if (desc_pop)
        desc_read_ptr <= (desc_read_ptr == DESC_LAST) ? {DW{1'b0}} : desc_read_ptr + 1'b1;
      if (desc_push && !desc_pop)
        desc_count <= desc_count + 1'b1;
      else if (desc_pop && !desc_push)
        desc_count <= desc_count - 1'b1;
    end
  end

  assign beat_valid = !beat_empty;
  assign desc_valid = !desc_empty;

  // ready from a flop
  // two beats can still land after tready falls (one in the port register, one in flight), so the
  // queues stop two entries short of full.
  wire [AW:0] beat_next = beat_level + {{AW{1'b0}}, store} - {{AW{1'b0}}, beat_pop};
  wire [DW:0] desc_next = desc_level + {{DW{1'b0}}, desc_push} - {{DW{1'b0}}, desc_pop};

  always @(posedge clk) begin
    if (!rst_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= (beat_next <= DEPTH - 2) && (desc_next <= DESC_DEPTH - 2);
  end

endmodule
