module tcb_transit
    import tcb_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        input_valid,
    input  logic [8:0]  input_subscriber,
    input  logic [13:0] input_length,
    input  logic [5:0]  input_dscp,
    input  logic [6:0]  input_egress,
    input  logic [19:0] input_handle,
    output logic [CLASSIFY_LATENCY + METER_LATENCY + 1:1] stage_valid,
    output logic [8:0]  bucket_subscriber,
    output logic [13:0] bucket_length,
    output logic [5:0]  bucket_dscp,
    output logic [6:0]  rewrite_egress,
    output logic [5:0]  select_dscp,
    output logic [19:0] verdict_handle
);

    // Cycles are counted from the accept edge, so the input register holds cycles 1 and 2.
    localparam int BUCKET_CYCLE  = 1 + CLASSIFY_LATENCY;
    localparam int COLOR_CYCLE   = BUCKET_CYCLE + METER_LATENCY;
    localparam int REWRITE_CYCLE = COLOR_CYCLE - 3;
    localparam int SELECT_CYCLE  = COLOR_CYCLE - 2;

    // Descriptors are at least one slot apart, so each stage holds its fields for two cycles,
    // stage k for cycles 2k + 1 and 2k + 2. A field used in cycle x is read from stage (x - 1) / 2.
    localparam int BUCKET_STAGE  = (BUCKET_CYCLE - 1) / 2;
    localparam int EGRESS_STAGE  = (REWRITE_CYCLE - 1) / 2;
    localparam int DSCP_STAGE    = (SELECT_CYCLE - 1) / 2;
    localparam int HANDLE_STAGE  = (COLOR_CYCLE - 1) / 2;

    logic [COLOR_CYCLE:2] valid_line;

    logic [HANDLE_STAGE:1] stage_clock;

    logic [BUCKET_STAGE:0][8:0]  subscriber_stage;
    logic [BUCKET_STAGE:0][13:0] length_stage;
    logic [DSCP_STAGE:0][5:0]    dscp_stage;
    logic [EGRESS_STAGE:0][6:0]  egress_stage;
    logic [HANDLE_STAGE:0][19:0] handle_stage;

    // descriptor valid per cycle
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_line <= '0;
        end else begin
            valid_line <= {valid_line[COLOR_CYCLE-1:2], input_valid};
        end
    end

    assign stage_valid = {valid_line, input_valid};

    // field stages
    assign subscriber_stage[0] = input_subscriber;
    assign length_stage[0] = input_length;
    assign dscp_stage[0] = input_dscp;
    assign egress_stage[0] = input_egress;
    assign handle_stage[0] = input_handle;

    for (genvar stage = 1; stage <= HANDLE_STAGE; stage++) begin : stages
        tcb_clock_gate u_stage_gate (
            .clk         (clk),
            .enable      (stage_valid[2 * stage]),
            .test_enable (scan_en),
            .gated_clk   (stage_clock[stage])
        );

        always_ff @(posedge stage_clock[stage]) begin
            handle_stage[stage] <= handle_stage[stage-1];
        end

        if (stage <= BUCKET_STAGE) begin : bucket_fields
            always_ff @(posedge stage_clock[stage]) begin
                subscriber_stage[stage] <= subscriber_stage[stage-1];
                length_stage[stage] <= length_stage[stage-1];
            end
        end

        if (stage <= DSCP_STAGE) begin : dscp_field
            always_ff @(posedge stage_clock[stage]) begin
                dscp_stage[stage] <= dscp_stage[stage-1];
            end
        end

        if (stage <= EGRESS_STAGE) begin : egress_field
            always_ff @(posedge stage_clock[stage]) begin
                egress_stage[stage] <= egress_stage[stage-1];
            end
        end
    end

    // taps
    assign bucket_subscriber = subscriber_stage[BUCKET_STAGE];
    assign bucket_length = length_stage[BUCKET_STAGE];
    assign bucket_dscp = dscp_stage[BUCKET_STAGE];
    assign rewrite_egress = egress_stage[EGRESS_STAGE];
    assign select_dscp = dscp_stage[DSCP_STAGE];
    assign verdict_handle = handle_stage[HANDLE_STAGE];

endmodule
