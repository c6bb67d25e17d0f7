module tcb_scan_tb;

    localparam real HALF_PERIOD_NS = 5.0;
    localparam int  REPORT_LIMIT = 5;

    // ports
    logic        clk;
    logic        pclk;
    logic        rst_n;
    logic        presetn;
    logic        desc_ready;
    logic        verdict_valid;
    logic [31:0] verdict_data;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    tcb dut (
        .clk           (clk),
        .pclk          (pclk),
        .rst_n         (rst_n),
        .presetn       (presetn),
        .desc_valid    (1'b0),
        .desc_ready    (desc_ready),
        .desc_data     (96'd0),
        .verdict_valid (verdict_valid),
        .verdict_ready (1'b0),
        .verdict_data  (verdict_data),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // chain lengths, polarities and flop names of the stitched layout
    `include "scan_chains.svh"

    localparam int POSITION_BITS = $clog2(MAX_LENGTH);
    localparam int CODE_BITS = POSITION_BITS + $clog2(CHAINS);
    localparam int LOADS = CODE_BITS + 1;

    // scan data that each chain position should hold, before the inversions on the way
    logic [MAX_LENGTH-1:0] data [CHAINS];
    logic [MAX_LENGTH-1:0] state [CHAINS];
    logic [LOADS-1:0]      seen [CHAINS][MAX_LENGTH];
    bit                    compare_output [CHAINS];
    int                    output_errors [CHAINS];
    int                    output_checks [CHAINS];
    int                    order_errors [CHAINS];
    int                    measured [CHAINS];
    logic                  flushed [CHAINS];
    int                    failures;

    function automatic logic [CODE_BITS-1:0] code(int chain, int position);
        return CODE_BITS'((chain << POSITION_BITS) | position);
    endfunction

    // the pattern bit that a position holds in one load, as seen at its QN
    function automatic logic load_bit(int load, int chain, int position);
        logic [CODE_BITS-1:0] value = code(chain, position);
        return load < CODE_BITS ? value[load] : ~value[0];
    endfunction

    function automatic logic expected_output(int chain);
        int last = LENGTH[chain] - 1;
        return data[chain][last] ^ INVERTED[chain][last] ^ OUTPUT_INVERTED[chain];
    endfunction

    // one shift of every chain, both clocks together, scan_out read before the next edge
    task automatic shift(input logic [CHAINS-1:0] scan_data);
        scan_in = scan_data;
        #(HALF_PERIOD_NS);
        clk = 1'b1;
        pclk = 1'b1;
        foreach (data[chain]) begin
            data[chain] = {data[chain][MAX_LENGTH-2:0], scan_data[chain]};
        end
        #(HALF_PERIOD_NS);
        clk = 1'b0;
        pclk = 1'b0;
        foreach (data[chain]) begin
            if (compare_output[chain] && !$isunknown(expected_output(chain))) begin
                output_checks[chain]++;
                if (scan_out[chain] !== expected_output(chain)) begin
                    if (output_errors[chain] < REPORT_LIMIT) begin
                        $display("chain %0d: scan_out %b, expected %b", chain, scan_out[chain], expected_output(chain));
                    end
                    output_errors[chain]++;
                end
            end
        end
    endtask

    task automatic fail(input string message);
        $error("%s", message);
        failures++;
    endtask

    initial begin
        if (CHAINS != $bits(scan_in)) begin
            $fatal(1, "%0d chains in the layout, %0d scan_in ports", CHAINS, $bits(scan_in));
        end

        // shift mode, both clocks at 10 ns, resets released
        clk = 1'b0;
        pclk = 1'b0;
        rst_n = 1'b1;
        presetn = 1'b1;
        scan_en = 1'b1;
        test_mode = 1'b1;
        scan_in = '0;
        foreach (data[chain]) begin
            data[chain] = 'x;
            compare_output[chain] = 1'b0;
            output_errors[chain] = 0;
            output_checks[chain] = 0;
            order_errors[chain] = 0;
            measured[chain] = 0;
        end
        failures = 0;

        // flush with zeros
        repeat (MAX_LENGTH + 8) begin
            shift('0);
        end
        foreach (flushed[chain]) begin
            flushed[chain] = scan_out[chain];
            if ($isunknown(scan_out[chain])) begin
                fail($sformatf("chain %0d: scan_out is %b after %0d shifts of zeros", chain, scan_out[chain], MAX_LENGTH + 8));
            end else if (scan_out[chain] !== expected_output(chain)) begin
                fail($sformatf("chain %0d: scan_out is %b after zeros, the stitched chain gives %b", chain, scan_out[chain], expected_output(chain)));
            end
        end

        // shifts until a single one reaches scan_out
        shift('1);
        for (int count = 1; count <= 2 * MAX_LENGTH; count++) begin
            foreach (measured[chain]) begin
                if (measured[chain] == 0 && !$isunknown(flushed[chain]) && scan_out[chain] === ~flushed[chain]) begin
                    measured[chain] = count;
                end
            end
            shift('0);
        end
        foreach (measured[chain]) begin
            if (measured[chain] == 0) begin
                fail($sformatf("chain %0d: a one shifted in never reached scan_out", chain));
            end else if (measured[chain] != LENGTH[chain]) begin
                fail($sformatf("chain %0d: %0d flops from scan_in to scan_out, %0d stitched", chain, measured[chain], LENGTH[chain]));
            end else begin
                compare_output[chain] = 1'b1;
            end
        end

        // each load gives every position one bit of its own chain and position number
        for (int load = 0; load < LOADS; load++) begin
            for (int step = 0; step < MAX_LENGTH; step++) begin
                logic [CHAINS-1:0] scan_data;
                automatic int position = MAX_LENGTH - 1 - step;
                foreach (data[chain]) begin
                    scan_data[chain] = position < LENGTH[chain] ? load_bit(load, chain, position) ^ INVERTED[chain][position] : 1'b0;
                end
                shift(scan_data);
            end
            sample_flops(state);
            foreach (state[chain]) begin
                for (int position = 0; position < LENGTH[chain]; position++) begin
                    seen[chain][position][load] = state[chain][position];
                end
            end
        end

        // unload the last pattern
        repeat (MAX_LENGTH) begin
            shift('0);
        end

        // positions holding another position's pattern
        foreach (seen[chain]) begin
            for (int position = 0; compare_output[chain] && position < LENGTH[chain]; position++) begin
                logic [LOADS-1:0] pattern;
                for (int load = 0; load < LOADS; load++) begin
                    pattern[load] = load_bit(load, chain, position);
                end
                if (seen[chain][position] !== pattern) begin
                    if (order_errors[chain] < REPORT_LIMIT) begin
                        automatic logic [CODE_BITS-1:0] found = seen[chain][position][CODE_BITS-1:0];
                        if ($isunknown(seen[chain][position]) || seen[chain][position][CODE_BITS] !== ~found[0]) begin
                            $display("chain %0d position %0d: flop holds %b", chain, position, seen[chain][position]);
                        end else begin
                            $display("chain %0d position %0d: flop holds the pattern of chain %0d position %0d",
                                     chain, position, found >> POSITION_BITS, found & ((1 << POSITION_BITS) - 1));
                        end
                    end
                    order_errors[chain]++;
                end
            end
        end

        foreach (measured[chain]) begin
            $display("chain %0d (%s): %0d flops measured, %0d stitched, scan_out %s, %0d of %0d outputs wrong, %0d flops out of order",
                     chain, CORE_CLOCK[chain] ? "clk" : "pclk", measured[chain], LENGTH[chain],
                     INVERTED[chain][LENGTH[chain]-1] ^ OUTPUT_INVERTED[chain] ? "inverted" : "true",
                     output_errors[chain], output_checks[chain], order_errors[chain]);
            if (output_errors[chain] > 0) begin
                fail($sformatf("chain %0d: %0d scan_out mismatches", chain, output_errors[chain]));
            end
            if (order_errors[chain] > 0) begin
                fail($sformatf("chain %0d: %0d flops out of order", chain, order_errors[chain]));
            end
        end
        if (failures == 0) begin
            $display("scan shift: PASS, %0d chains", CHAINS);
        end else begin
            $display("scan shift: FAIL, %0d problems", failures);
        end
        $finish;
    end

endmodule
