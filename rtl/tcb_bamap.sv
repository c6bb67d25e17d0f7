module tcb_bamap
    import tcb_pkg::*;
(
    input  logic        clk,

    // descriptor lookup
    input  logic        lookup_valid,
    input  logic [1:0]  lookup_class,
    input  logic [5:0]  lookup_dscp,
    input  logic        capture,
    output logic [2:0]  phb,
    output logic [1:0]  precolor,

    // table access
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [7:0]  access_index,
    input  logic [31:0] access_wdata,
    output logic [31:0] access_rdata
);

    logic       ce;
    logic [7:0] addr;

    // A descriptor reads in the first cycle of its slot and a command uses the second.
    assign ce = lookup_valid | access_valid;
    assign addr = access_valid ? access_index : {lookup_class, lookup_dscp};

    tcb_sram_256x32 u_bamap_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (access_valid & access_write),
        .addr  (addr),
        .wdata (access_wdata),
        .rdata (access_rdata)
    );

    // entry of the descriptor, held for its slot
    always_ff @(posedge clk) begin
        if (capture) begin
            phb <= access_rdata[2:0];
            precolor <= access_rdata[4:3];
        end
    end

endmodule
