module tcb
    import tcb_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    // descriptor in
    input  logic        desc_valid,
    output logic        desc_ready,
    input  logic [95:0] desc_data,

    // verdict out
    output logic        verdict_valid,
    input  logic        verdict_ready,
    output logic [31:0] verdict_data,

    // apb
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int BUCKET_CYCLE = 1 + CLASSIFY_LATENCY;
    localparam int COLOR_CYCLE  = BUCKET_CYCLE + METER_LATENCY;

    logic         core_reset_n;
    logic         apb_reset_n;

    logic         cmd_start;
    logic [2:0]   cmd_table;
    logic [1:0]   cmd_op;
    logic [10:0]  cmd_index;
    logic         cmd_replace_tokens;
    logic [255:0] cmd_wdata;
    logic         cmd_done;
    logic [255:0] cmd_rdata;

    logic         ready;
    logic         input_valid;
    logic [95:0]  input_data;

    logic [COLOR_CYCLE:1] stage_valid;
    logic [8:0]   bucket_subscriber;
    logic [13:0]  bucket_length;
    logic [5:0]   bucket_dscp;
    logic [6:0]   rewrite_egress;
    logic [5:0]   select_dscp;
    logic [19:0]  verdict_handle;

    logic         class_valid;
    logic [1:0]   descriptor_class;
    logic         color_blind;
    logic         classifier_done;
    logic [255:0] classifier_rdata;

    logic         slot_second;
    logic         slot_open;
    logic         traffic_enable;
    logic         op_valid;
    logic [2:0]   op_kind;
    logic [10:0]  op_bucket;
    logic [19:0]  op_tick;

    logic         bucket_assigned;
    logic         access_write;
    logic         classifier_access;
    logic         bamap_access;
    logic         rewrite_access;
    logic         control_write;

    logic         color_valid;
    logic [1:0]   color;
    logic         bucket_done;
    logic [127:0] bucket_rdata;

    logic [2:0]   phb;
    logic [1:0]   precolor;
    logic [31:0]  bamap_rdata;
    logic [63:0]  rewrite_rdata;
    logic [31:0]  verdict;

    logic         verdict_valid_flop;
    logic         handover;

    // resets
    tcb_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    tcb_reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .reset_n_in  (presetn),
        .test_mode   (test_mode),
        .reset_n_out (apb_reset_n)
    );

    // host
    tcb_host u_host (
        .pclk               (pclk),
        .apb_reset_n        (apb_reset_n),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .scan_en            (scan_en),
        .clk                (clk),
        .core_reset_n       (core_reset_n),
        .cmd_start          (cmd_start),
        .cmd_table          (cmd_table),
        .cmd_op             (cmd_op),
        .cmd_index          (cmd_index),
        .cmd_replace_tokens (cmd_replace_tokens),
        .cmd_wdata          (cmd_wdata),
        .cmd_done           (cmd_done),
        .cmd_rdata          (cmd_rdata)
    );

    // input stage
    tcb_input u_input (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .scan_en     (scan_en),
        .desc_valid  (desc_valid),
        .desc_data   (desc_data),
        .ready       (ready),
        .slot_open   (slot_open),
        .handover    (handover),
        .input_valid (input_valid),
        .input_data  (input_data)
    );

    // The port follows the reset pin at once, without waiting for a clock edge.
    assign desc_ready = ready & core_reset_n;

    tcb_transit u_transit (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .input_valid       (input_valid),
        .input_subscriber  (input_data[DESC_SUBSCR_LSB +: 9]),
        .input_length      (input_data[DESC_LENGTH_LSB +: 14]),
        .input_dscp        (input_data[DESC_DSCP_LSB +: 6]),
        .input_egress      (input_data[DESC_EGRESS_LSB +: 7]),
        .input_handle      (input_data[DESC_HANDLE_LSB +: 20]),
        .stage_valid       (stage_valid),
        .bucket_subscriber (bucket_subscriber),
        .bucket_length     (bucket_length),
        .bucket_dscp       (bucket_dscp),
        .rewrite_egress    (rewrite_egress),
        .select_dscp       (select_dscp),
        .verdict_handle    (verdict_handle)
    );

    // classifier
    tcb_classifier u_classifier (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .in_valid        (input_valid),
        .in_subscriber   (input_data[DESC_SUBSCR_LSB +: 9]),
        .in_dscp         (input_data[DESC_DSCP_LSB +: 6]),
        .in_protocol     (input_data[DESC_PROTO_LSB +: 8]),
        .in_src_port     (input_data[DESC_SRC_PORT_LSB +: 16]),
        .in_dst_port     (input_data[DESC_DST_PORT_LSB +: 16]),
        .out_valid       (class_valid),
        .out_class       (descriptor_class),
        .out_color_blind (color_blind),
        .access_valid    (classifier_access),
        .access_table    (cmd_table),
        .access_write    (access_write),
        .access_index    (cmd_index),
        .access_wdata    (cmd_wdata),
        .access_done     (classifier_done),
        .access_rdata    (classifier_rdata)
    );

    // slot scheduler
    tcb_slots u_slots (
        .clk                   (clk),
        .reset_n               (core_reset_n),
        .scan_en               (scan_en),
        .slot_second           (slot_second),
        .slot_open             (slot_open),
        .input_valid           (input_valid),
        .command_assigned      (bucket_assigned),
        .command_table         (cmd_table),
        .command_op            (cmd_op),
        .command_index         (cmd_index),
        .control_write         (control_write),
        .control_value         (cmd_wdata[0]),
        .traffic_enable        (traffic_enable),
        .descriptor_valid      (class_valid),
        .descriptor_subscriber (bucket_subscriber),
        .descriptor_class      (descriptor_class),
        .op_valid              (op_valid),
        .op_kind               (op_kind),
        .op_bucket             (op_bucket),
        .op_tick               (op_tick)
    );

    // table commands
    tcb_dispatch u_dispatch (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .slot_second       (slot_second),
        .cmd_start         (cmd_start),
        .cmd_table         (cmd_table),
        .cmd_op            (cmd_op),
        .cmd_done          (cmd_done),
        .cmd_rdata         (cmd_rdata),
        .bucket_assigned   (bucket_assigned),
        .bucket_done       (bucket_done),
        .bucket_rdata      (bucket_rdata),
        .access_write      (access_write),
        .classifier_access (classifier_access),
        .classifier_done   (classifier_done),
        .classifier_rdata  (classifier_rdata),
        .bamap_access      (bamap_access),
        .bamap_rdata       (bamap_rdata),
        .rewrite_access    (rewrite_access),
        .rewrite_rdata     (rewrite_rdata),
        .control_write     (control_write),
        .traffic_enable    (traffic_enable)
    );

    // meter and counters
    tcb_buckets u_buckets (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .op_valid          (op_valid),
        .op_kind           (op_kind),
        .op_bucket         (op_bucket),
        .op_tick           (op_tick),
        .op_length         (bucket_length),
        .op_color_blind    (color_blind),
        .op_replace_tokens (cmd_replace_tokens),
        .op_wdata          (cmd_wdata[127:0]),
        .op_precolor       (precolor),
        .color_valid       (color_valid),
        .color             (color),
        .cmd_done          (bucket_done),
        .cmd_rdata         (bucket_rdata)
    );

    // behavior-aggregate map
    tcb_bamap u_bamap (
        .clk          (clk),
        .lookup_valid (class_valid),
        .lookup_class (descriptor_class),
        .lookup_dscp  (bucket_dscp),
        .capture      (stage_valid[BUCKET_CYCLE + 1]),
        .phb          (phb),
        .precolor     (precolor),
        .access_valid (bamap_access),
        .access_write (access_write),
        .access_index (cmd_index[7:0]),
        .access_wdata (cmd_wdata[31:0]),
        .access_rdata (bamap_rdata)
    );

    // verdict assembly and rewrite
    tcb_verdict u_verdict (
        .clk            (clk),
        .stage_valid    (stage_valid),
        .bamap_phb      (phb),
        .rewrite_egress (rewrite_egress),
        .select_dscp    (select_dscp),
        .handle         (verdict_handle),
        .color          (color),
        .verdict        (verdict),
        .access_valid   (rewrite_access),
        .access_write   (access_write),
        .access_index   (cmd_index[6:0]),
        .access_wdata   (cmd_wdata[63:0]),
        .access_rdata   (rewrite_rdata)
    );

    // verdict out
    tcb_verdict_fifo u_verdict_fifo (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .push          (stage_valid[COLOR_CYCLE]),
        .push_data     (verdict),
        .verdict_ready (verdict_ready),
        .verdict_valid (verdict_valid_flop),
        .verdict_data  (verdict_data),
        .handover      (handover)
    );

    assign verdict_valid = verdict_valid_flop & core_reset_n;

    // Every descriptor that reaches the verdict stage has its color there.
    assert property (@(posedge clk) disable iff (!core_reset_n) !stage_valid[COLOR_CYCLE] || color_valid);

    // The chains are stitched after global placement.
    assign scan_out = 8'd0;

endmodule
