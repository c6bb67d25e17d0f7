module tcb_dispatch
    import tcb_pkg::*;
(
    input  logic         clk,
    input  logic         reset_n,
    input  logic         slot_second,

    // command from the host
    input  logic         cmd_start,
    input  logic [2:0]   cmd_table,
    input  logic [1:0]   cmd_op,
    output logic         cmd_done,
    output logic [255:0] cmd_rdata,

    // meter and counter commands
    output logic         bucket_assigned,
    input  logic         bucket_done,
    input  logic [127:0] bucket_rdata,

    // table accesses
    output logic         access_write,
    output logic         classifier_access,
    input  logic         classifier_done,
    input  logic [255:0] classifier_rdata,
    output logic         bamap_access,
    input  logic [31:0]  bamap_rdata,
    output logic         rewrite_access,
    input  logic [63:0]  rewrite_rdata,
    output logic         control_write,
    input  logic         traffic_enable
);

    // Accesses are timed from the first cycle of their slot, offset 0. The classifier takes its
    // access together with the slot's descriptor and orders the two itself. The map and rewrite
    // accesses use the cycle after the one in which the slot's descriptor reads there.
    localparam int BUCKET_CYCLE    = 1 + CLASSIFY_LATENCY;
    localparam int COLOR_CYCLE     = BUCKET_CYCLE + METER_LATENCY;
    localparam logic [4:0] BAMAP_OFFSET   = 5'(BUCKET_CYCLE + 1);
    localparam logic [4:0] REWRITE_OFFSET = 5'(COLOR_CYCLE - 2);

    logic       pending;
    logic       assign_slot;
    logic       table_active;
    logic [4:0] offset;
    logic       is_bucket;
    logic       is_classifier;
    logic       is_bamap;
    logic       is_rewrite;
    logic       is_control;
    logic       is_template;
    logic       is_meter;
    logic       table_done;

    // table decode
    assign is_meter = cmd_table == TABLE_METER;
    assign is_bucket = is_meter | (cmd_table == TABLE_COUNTER);
    assign is_template = (cmd_table == TABLE_TEMPLATE_LOW) | (cmd_table == TABLE_TEMPLATE_HIGH);
    assign is_classifier = is_template | (cmd_table == TABLE_PROFILE);
    assign is_bamap = cmd_table == TABLE_BAMAP;
    assign is_rewrite = cmd_table == TABLE_REWRITE;
    assign is_control = cmd_table == TABLE_CONTROL;
    assign access_write = cmd_op == OP_WRITE;

    // slot assignment
    // A command belongs to the first slot that starts after the host hands it over, so it is
    // assigned at the end of a second cycle.
    assign assign_slot = slot_second & (pending | cmd_start);
    assign bucket_assigned = assign_slot & is_bucket;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending <= 1'b0;
            table_active <= 1'b0;
            offset <= 5'd0;
        end else begin
            pending <= (pending | cmd_start) & ~assign_slot;
            if (assign_slot) begin
                table_active <= ~is_bucket;
                offset <= 5'd0;
            end else if (table_active) begin
                table_active <= ~table_done;
                offset <= offset + 5'd1;
            end
        end
    end

    // accesses
    // The control word changes at the end of offset 0, after desc_ready of this slot was decided
    // and before that of the next slot is.
    assign control_write = table_active & is_control & access_write & (offset == 5'd0);
    assign classifier_access = table_active & is_classifier & (offset == 5'd1);
    assign bamap_access = table_active & is_bamap & (offset == BAMAP_OFFSET);
    assign rewrite_access = table_active & is_rewrite & (offset == REWRITE_OFFSET);

    // results
    // The macros' read data is valid only in the cycle after the access, which is the cycle of
    // cmd_done, and the host samples cmd_rdata there.
    assign table_done = table_active & ((is_control & (offset == 5'd1))
                                        | (is_classifier & classifier_done)
                                        | (is_bamap & (offset == BAMAP_OFFSET + 5'd1))
                                        | (is_rewrite & (offset == REWRITE_OFFSET + 5'd1)));
    assign cmd_done = table_done | bucket_done;

    always_comb begin
        cmd_rdata = '0;
        cmd_rdata[0] = is_control & traffic_enable;
        if (is_classifier) begin
            cmd_rdata[31:0] = classifier_rdata[31:0];
        end
        if (is_template) begin
            cmd_rdata[255:32] = classifier_rdata[255:32];
        end
        if (is_bamap) begin
            cmd_rdata[31:0] = bamap_rdata;
        end
        if (is_rewrite) begin
            cmd_rdata[63:0] = rewrite_rdata;
        end
        if (is_bucket) begin
            cmd_rdata[63:0] = bucket_rdata[63:0];
        end
        if (is_meter) begin
            cmd_rdata[127:64] = bucket_rdata[127:64];
        end
    end

endmodule
