module ktx_framer_out #(
  parameter SLOTS = 12,
  parameter SW = 4,
  parameter READY_SLICE = 0
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          rec_valid,
  input  wire          rec_drop,
  input  wire          rec_bad,
  input  wire [14:0]   rec_length,
  input  wire [7:0]    rec_flow,
  input  wire          rec_gen,
  output reg  [1:0]    rec_ptr,
  output wire          rec_done,
  input  wire          slot_ct,
  input  wire [127:0]  slot_data,
  output reg  [SW-1:0] slot_ptr,
  output wire          slot_done,
  input  wire          tag_valid,
  input  wire [127:0]  tag,
  output wire          tag_taken,
  output reg  [127:0]  m_axis_tdata,
  output reg  [15:0]   m_axis_tkeep,
  output reg  [9:0]    m_axis_tuser,
  output reg           m_axis_tlast,
  output reg           m_axis_tvalid,
  input  wire          m_axis_tready
);

  localparam HEAD = 2'd0;
  localparam BODY = 2'd1;
  localparam TAIL = 2'd2;
  localparam EXTRA = 2'd3;

  reg [1:0]  state;
  reg [10:0] unit;
  reg [39:0] carry;

  // skid register
  reg         skid_valid;
  reg [127:0] skid_data;
  reg [15:0]  skid_keep;
  reg [9:0]   skid_user;
  reg         skid_last;

  wire can_emit = !skid_valid;

  // tag placed after the last ciphertext byte
  wire [4:0]   tail_bytes = {1'b0, rec_length[3:0]} + 5'd1;
  wire [255:0] tag_wide = {128'd0, tag} << {tail_bytes, 3'b000};
  wire         final_unit = (unit == rec_length[14:4]);
  wire         short_tail = (tail_bytes <= 5'd11);

  wire [15:0]  record_length = {1'b0, rec_length} + 16'd17;
  wire [39:0]  header = {record_length[7:0], record_length[15:8], 8'h03, 8'h03, 8'h17};

  wire head_go = (state == HEAD) && rec_valid && !rec_drop && slot_ct;
  wire body_go = (state == BODY) && slot_ct && can_emit && (!final_unit || tag_valid);
  wire tail_go = (state == TAIL) && can_emit;
  wire extra_go = (state == EXTRA) && can_emit;
  wire finish = (tail_go && short_tail) || extra_go;

  assign slot_done = head_go || body_go;
  assign rec_done = ((state == HEAD) && rec_valid && rec_drop) || finish;
  assign tag_taken = finish;

  // beat assembly
  reg [127:0] source;
  reg [127:0] beat_data;
  reg [15:0]  beat_keep;
  wire [4:0]  beat_bytes = tail_go ? tail_bytes + 5'd5 : tail_bytes - 5'd11;

  always @* begin
    if (state == TAIL)
      source = tag_wide[255:128];
    else if (final_unit)
      source = slot_data | tag_wide[127:0];
    else
      source = slot_data;
    if (state == EXTRA)
      beat_data = {88'd0, carry};
    else
      beat_data = {source[87:0], carry};
    if (finish)
      beat_keep = (beat_bytes[4]) ? 16'hffff : ((16'd1 << beat_bytes[3:0]) - 16'd1);
    else
      beat_keep = 16'hffff;
  end

  wire       emit = body_go || tail_go || extra_go;
  wire [9:0] beat_user = {finish && rec_bad, rec_gen, rec_flow};

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= HEAD;
      rec_ptr <= 2'd0;
      slot_ptr <= {SW{1'b0}};
      unit <= 11'd0;
    end else begin
      case (state)
        HEAD: begin
          if (head_go) begin
            state <= BODY;
            unit <= 11'd0;
          end
        end
        BODY: begin
          if (body_go) begin
            unit <= unit + 11'd1;
            if (final_unit)
              state <= TAIL;
          end
        end
        TAIL: begin
          if (tail_go)
            state <= short_tail ? HEAD : EXTRA;
        end
        default: begin
          if (extra_go)
            state <= HEAD;
        end
      endcase
      if (slot_done)
        slot_ptr <= (slot_ptr == SLOTS - 1) ? {SW{1'b0}} : slot_ptr + 1'b1;
      if (rec_done)
        rec_ptr <= rec_ptr + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (head_go)
      carry <= header;
    else if (body_go || tail_go)
      carry <= source[127:88];
  end

  // stream registers
  generate
    if (READY_SLICE) begin : slice
      // entries load on emit alone, so m_axis_tready reaches only the read pointers and fill flags
      // one read pointer per 16 port bits keeps each select net small ahead of the ports
      localparam WIDTH = 155;
      localparam COPIES = (WIDTH + 15) / 16;

      genvar b;
      reg              write_ptr;
      reg [COPIES-1:0] read_ptr;
      reg [127:0]      entry_data [0:1];
      reg [26:0]       entry_side [0:1];

      wire             pop = m_axis_tvalid && m_axis_tready;
      wire [WIDTH-1:0] entry0 = {entry_data[0], entry_side[0]};
      wire [WIDTH-1:0] entry1 = {entry_data[1], entry_side[1]};
      wire [WIDTH-1:0] port_beat;

      // skid_valid marks both entries full, which stops the emit
      always @(posedge clk) begin
        if (!rst_n) begin
          m_axis_tvalid <= 1'b0;
          skid_valid <= 1'b0;
          read_ptr <= {COPIES{1'b0}};
          write_ptr <= 1'b0;
        end else begin
          m_axis_tvalid <= emit || skid_valid || (m_axis_tvalid && !m_axis_tready);
          skid_valid <= m_axis_tvalid && !m_axis_tready && (emit || skid_valid);
          read_ptr <= read_ptr ^ {COPIES{pop}};
          write_ptr <= write_ptr ^ emit;
        end
      end

      always @(posedge clk) begin
        if (emit)
          entry_data[write_ptr] <= beat_data;
      end

      // sideband is reset and loaded only with a beat, so it is never unknown
      always @(posedge clk) begin
        if (!rst_n) begin
          entry_side[0] <= 27'd0;
          entry_side[1] <= 27'd0;
        end else if (emit) begin
          entry_side[write_ptr] <= {beat_keep, beat_user, finish};
        end
      end

      for (b = 0; b < WIDTH; b = b + 1) begin : select
        assign port_beat[b] = read_ptr[b / 16] ? entry1[b] : entry0[b];
      end

      always @*
        {m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast} = port_beat;
    end else begin : registers
      wire out_load = !m_axis_tvalid || m_axis_tready;

      always @(posedge clk) begin
        if (!rst_n) begin
          m_axis_tvalid <= 1'b0;
          skid_valid <= 1'b0;
        end else if (out_load) begin
          m_axis_tvalid <= skid_valid || emit;
          skid_valid <= 1'b0;
        end else if (emit) begin
          skid_valid <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (out_load)
          m_axis_tdata <= skid_valid ? skid_data : beat_data;
      end

      // sideband is reset and loaded only with a beat, so it is never unknown
      always @(posedge clk) begin
        if (!rst_n) begin
          m_axis_tkeep <= 16'd0;
          m_axis_tuser <= 10'd0;
          m_axis_tlast <= 1'b0;
        end else if (out_load && (skid_valid || emit)) begin
          m_axis_tkeep <= skid_valid ? skid_keep : beat_keep;
          m_axis_tuser <= skid_valid ? skid_user : beat_user;
          m_axis_tlast <= skid_valid ? skid_last : finish;
        end
      end

      always @(posedge clk) begin
        if (!out_load && emit) begin
          skid_data <= beat_data;
          skid_keep <= beat_keep;
          skid_user <= beat_user;
          skid_last <= finish;
        end
      end
    end
  endgenerate

endmodule
