module tcb_verdict
    import tcb_pkg::*;
(
    input  logic        clk,
    input  logic [CLASSIFY_LATENCY + METER_LATENCY + 1:1] stage_valid,

    // descriptor
    input  logic [2:0]  bamap_phb,
    input  logic [6:0]  rewrite_egress,
    input  logic [5:0]  select_dscp,
    input  logic [19:0] handle,
    input  logic [1:0]  color,
    output logic [31:0] verdict,

    // table access
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [6:0]  access_index,
    input  logic [63:0] access_wdata,
    output logic [63:0] access_rdata
);

    localparam int BUCKET_CYCLE  = 1 + CLASSIFY_LATENCY;
    localparam int COLOR_CYCLE   = BUCKET_CYCLE + METER_LATENCY;
    localparam int REWRITE_CYCLE = COLOR_CYCLE - 3;
    localparam int SELECT_CYCLE  = COLOR_CYCLE - 2;

    // The map's register holds the PHB for cycles BUCKET_CYCLE + 2 and + 3, and each stage here
    // for the two cycles after, until the select cycle.
    localparam int PHB_STAGES = (METER_LATENCY - 4) / 2;

    logic [PHB_STAGES:0][2:0] phb_stage;
    logic [2:0]  select_phb;
    logic [5:0]  field;
    logic [7:0]  keep_bits;
    logic        keep;
    logic        assured;
    logic [5:0]  base_dscp;
    logic        add_color;
    logic        expedited;
    logic [2:0]  phb;
    logic [5:0]  new_dscp;
    logic        drop;

    // phb on its way east
    assign phb_stage[0] = bamap_phb;

    for (genvar stage = 1; stage <= PHB_STAGES; stage++) begin : phb_stages
        always_ff @(posedge clk) begin
            if (stage_valid[BUCKET_CYCLE + 1 + 2 * stage]) begin
                phb_stage[stage] <= phb_stage[stage-1];
            end
        end
    end

    assign select_phb = phb_stage[PHB_STAGES];

    // rewrite read
    // A descriptor reads in the first cycle of its slot and a command uses the second.
    tcb_sram_128x64 u_rewrite_sram (
        .clk   (clk),
        .ce    (stage_valid[REWRITE_CYCLE] | access_valid),
        .we    (access_valid & access_write),
        .addr  (access_valid ? access_index : rewrite_egress),
        .wdata (access_wdata),
        .rdata (access_rdata)
    );

    // rewrite select
    assign field = access_rdata[6 * select_phb +: 6];
    assign keep_bits = access_rdata[63:56];
    assign keep = keep_bits[select_phb];
    assign assured = (select_phb >= PHB_AF1) & (select_phb <= PHB_AF4);

    always_ff @(posedge clk) begin
        if (stage_valid[SELECT_CYCLE]) begin
            base_dscp <= keep ? select_dscp : field;
            add_color <= assured & ~keep;
            expedited <= select_phb == PHB_EF;
            phb <= select_phb;
        end
    end

    // verdict
    assign new_dscp = add_color ? base_dscp + {3'd0, color, 1'b0} : base_dscp;
    assign drop = expedited & (color != COLOR_GREEN);

    always_comb begin
        verdict = '0;
        verdict[VERDICT_HANDLE_LSB +: 20] = handle;
        verdict[VERDICT_DSCP_LSB +: 6] = new_dscp;
        verdict[VERDICT_PHB_LSB +: 3] = phb;
        verdict[VERDICT_COLOR_LSB +: 2] = color;
        verdict[VERDICT_DROP_BIT] = drop;
    end

endmodule
