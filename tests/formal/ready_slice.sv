module ready_slice #(
    parameter SLOTS = 10,
    parameter SW = 4
) (
    input wire         clk,
    input wire         rst_n,
    input wire         rec_valid,
    input wire         rec_drop,
    input wire         rec_bad,
    input wire [14:0]  rec_length,
    input wire [7:0]   rec_flow,
    input wire         rec_gen,
    input wire         slot_ct,
    input wire [127:0] slot_data,
    input wire         tag_valid,
    input wire [127:0] tag,
    input wire         m_axis_tready
);

// output stage of the product grade and of the speed grade
wire [1:0]    product_rec_ptr;
wire          product_rec_done;
wire [SW-1:0] product_slot_ptr;
wire          product_slot_done;
wire          product_tag_taken;
wire [127:0]  product_tdata;
wire [15:0]   product_tkeep;
wire [9:0]    product_tuser;
wire          product_tlast;
wire          product_tvalid;
wire [1:0]    slice_rec_ptr;
wire          slice_rec_done;
wire [SW-1:0] slice_slot_ptr;
wire          slice_slot_done;
wire          slice_tag_taken;
wire [127:0]  slice_tdata;
wire [15:0]   slice_tkeep;
wire [9:0]    slice_tuser;
wire          slice_tlast;
wire          slice_tvalid;

ktx_framer_out #(
    .SLOTS       (SLOTS),
    .SW          (SW),
    .READY_SLICE (0)
) u_product (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_drop      (rec_drop),
    .rec_bad       (rec_bad),
    .rec_length    (rec_length),
    .rec_flow      (rec_flow),
    .rec_gen       (rec_gen),
    .rec_ptr       (product_rec_ptr),
    .rec_done      (product_rec_done),
    .slot_ct       (slot_ct),
    .slot_data     (slot_data),
    .slot_ptr      (product_slot_ptr),
    .slot_done     (product_slot_done),
    .tag_valid     (tag_valid),
    .tag           (tag),
    .tag_taken     (product_tag_taken),
    .m_axis_tdata  (product_tdata),
    .m_axis_tkeep  (product_tkeep),
    .m_axis_tuser  (product_tuser),
    .m_axis_tlast  (product_tlast),
    .m_axis_tvalid (product_tvalid),
    .m_axis_tready (m_axis_tready)
);

ktx_framer_out #(
    .SLOTS       (SLOTS),
    .SW          (SW),
    .READY_SLICE (1)
) u_slice (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_drop      (rec_drop),
    .rec_bad       (rec_bad),
    .rec_length    (rec_length),
    .rec_flow      (rec_flow),
    .rec_gen       (rec_gen),
    .rec_ptr       (slice_rec_ptr),
    .rec_done      (slice_rec_done),
    .slot_ct       (slot_ct),
    .slot_data     (slot_data),
    .slot_ptr      (slice_slot_ptr),
    .slot_done     (slice_slot_done),
    .tag_valid     (tag_valid),
    .tag           (tag),
    .tag_taken     (slice_tag_taken),
    .m_axis_tdata  (slice_tdata),
    .m_axis_tkeep  (slice_tkeep),
    .m_axis_tuser  (slice_tuser),
    .m_axis_tlast  (slice_tlast),
    .m_axis_tvalid (slice_tvalid),
    .m_axis_tready (m_axis_tready)
);

// reset in the first cycle
// no register has a start value, so the checks begin after the first edge
reg started = 1'b0;

always @(posedge clk)
    started <= 1'b1;

always @(*)
    if (!started)
        assume (!rst_n);

// ports and the full flag
wire [154:0] product_beat = {product_tdata, product_tkeep, product_tuser, product_tlast};
wire [154:0] slice_beat = {slice_tdata, slice_tkeep, slice_tuser, slice_tlast};

always @(*) begin
    if (started) begin
        assert (slice_tvalid == product_tvalid);
        assert (u_slice.skid_valid == u_product.skid_valid);
        assert (slice_rec_ptr == product_rec_ptr);
        assert (slice_rec_done == product_rec_done);
        assert (slice_slot_ptr == product_slot_ptr);
        assert (slice_slot_done == product_slot_done);
        assert (slice_tag_taken == product_tag_taken);
        if (product_tvalid)
            assert (slice_beat == product_beat);
        assert (u_slice.slice.read_ptr == {10{u_slice.slice.read_ptr[0]}});
    end
end

// inductive invariant
// the carry has no reset and is first loaded at a record's start, so it is compared outside HEAD only
// the entry under the read pointer holds the port registers' beat and the other entry the skid register's,
// and the write pointer leads the read pointer by the number of beats held, modulo 2
wire [154:0] product_skid = {u_product.skid_data, u_product.skid_keep, u_product.skid_user, u_product.skid_last};
wire         read_pointer = u_slice.slice.read_ptr[0];
wire [154:0] read_entry = read_pointer ? u_slice.slice.entry1 : u_slice.slice.entry0;
wire [154:0] other_entry = read_pointer ? u_slice.slice.entry0 : u_slice.slice.entry1;

always @(*) begin
    if (started) begin
        assert (u_slice.state == u_product.state);
        assert (u_slice.unit == u_product.unit);
        if (u_product.state != 2'd0)
            assert (u_slice.carry == u_product.carry);

        assert (!u_product.skid_valid || product_tvalid);
        assert (u_slice.slice.write_ptr == (read_pointer ^ product_tvalid ^ u_product.skid_valid));
        if (product_tvalid)
            assert (read_entry == product_beat);
        if (u_product.skid_valid)
            assert (other_entry == product_skid);
    end
end

// reachable
reg [1:0] stall_cycles = 2'd0;

always @(posedge clk)
    if (!rst_n || !slice_tvalid || m_axis_tready)
        stall_cycles <= 2'd0;
    else if (stall_cycles != 2'd3)
        stall_cycles <= stall_cycles + 2'd1;

always @(*) begin
    if (started) begin
        cover (u_slice.skid_valid);
        cover (slice_tvalid && stall_cycles >= 2'd2);
        cover (u_slice.slice.pop && u_slice.emit);
    end
end

endmodule
