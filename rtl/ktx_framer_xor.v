module ktx_framer_xor #(
  parameter SLOTS = 12,
  parameter SW = 4
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          rec_valid,
  input  wire          rec_drop,
  input  wire [14:0]   rec_length,
  input  wire [7:0]    rec_type,
  input  wire [7:0]    rec_flow,
  input  wire          rec_stale,
  output reg  [1:0]    rec_ptr,
  output wire          rec_done,
  output wire          rec_bad,
  input  wire          slot_key,
  input  wire [127:0]  slot_data,
  output reg  [SW-1:0] slot_ptr,
  output wire          slot_mark,
  output wire          slot_write,
  output reg  [127:0]  slot_wdata,
  input  wire          beat_valid,
  input  wire [127:0]  beat_data,
  input  wire          beat_end,
  input  wire          beat_bad,
  output wire          beat_pop,
  output reg           bad_valid,
  output reg  [7:0]    bad_flow,
  output reg           bad_stale,
  input  wire          bad_ready,
  input  wire          close_valid,
  input  wire [7:0]    close_flow
);

  localparam HEAD = 2'd0;
  localparam DATA = 2'd1;
  localparam DRAIN = 2'd2;

  reg [1:0]  state;
  reg [10:0] block;
  reg        ended;
  reg        faulty;

  wire [3:0] tail = rec_length[3:0];
  wire       final_block = (block == rec_length[14:4]);
  wire       use_beat = !ended && (!final_block || (tail != 4'd0));
  wire       block_go = (state == DATA) && slot_key && (!use_beat || beat_valid) && (!final_block || !bad_valid);
  wire       mask_go = (state == HEAD) && rec_valid && !rec_drop && slot_key;
  wire       drain_go = (state == DRAIN) && beat_valid;
  wire       faulty_now = faulty || (use_beat && beat_bad);

  assign slot_mark = mask_go || block_go;
  assign slot_write = block_go;
  assign beat_pop = (block_go && use_beat) || drain_go;
  assign rec_done = (block_go && final_block) || (drain_go && beat_end);
  assign rec_bad = faulty_now && (state == DATA);

  // plaintext and type byte
  integer i;
  reg [127:0] plain;

  always @* begin
    plain = use_beat ? beat_data : 128'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (!final_block || (i[3:0] < tail))
        slot_wdata[8*i +: 8] = plain[8*i +: 8] ^ slot_data[8*i +: 8];
      else if (i[3:0] == tail)
        slot_wdata[8*i +: 8] = rec_type ^ slot_data[8*i +: 8];
      else
        slot_wdata[8*i +: 8] = 8'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= HEAD;
      rec_ptr <= 2'd0;
      slot_ptr <= {SW{1'b0}};
      block <= 11'd0;
      ended <= 1'b0;
      faulty <= 1'b0;
    end else begin
      case (state)
        HEAD: begin
          if (rec_valid && rec_drop)
            state <= DRAIN;
          else if (mask_go) begin
            state <= DATA;
            block <= 11'd0;
            ended <= 1'b0;
            faulty <= 1'b0;
          end
        end
        DATA: begin
          if (block_go) begin
            block <= block + 11'd1;
            ended <= ended || (use_beat && beat_end);
            faulty <= faulty_now;
            if (final_block)
              state <= HEAD;
          end
        end
        default: begin
          if (drain_go && beat_end)
            state <= HEAD;
        end
      endcase
      if (slot_mark)
        slot_ptr <= (slot_ptr == SLOTS - 1) ? {SW{1'b0}} : slot_ptr + 1'b1;
      if (rec_done)
        rec_ptr <= rec_ptr + 2'd1;
    end
  end

  // malformed record report
  always @(posedge clk) begin
    if (!rst_n)
      bad_valid <= 1'b0;
    else if (block_go && final_block && faulty_now)
      bad_valid <= 1'b1;
    else if (bad_ready)
      bad_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (block_go && final_block && faulty_now)
      bad_flow <= rec_flow;
  end

  // an INSTALL or RETIRE of the flow after the record started
  always @(posedge clk) begin
    if (block_go && final_block && faulty_now)
      bad_stale <= rec_stale || close_valid && close_flow == rec_flow;
    else if (close_valid && close_flow == bad_flow)
      bad_stale <= 1'b1;
  end

endmodule
