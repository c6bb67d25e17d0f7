module tcb_reset_tb;

    localparam real CLK_HIGH_NS = 0.471;
    localparam real CLK_LOW_NS = 0.472;
    localparam real PCLK_HALF_NS = 5.0;
    localparam real PCLK_PHASE_NS = 3.7;
    localparam real CORE_RESET_NS = 50.0;
    localparam real APB_RESET_NS = 30.0;
    localparam real RUN_NS = 2000.0;
    localparam int  POLL_LIMIT = 64;
    localparam int  REPORT_LIMIT = 5;

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS = 12'h004;
    localparam logic [11:0] ADDRESS_COMMAND = 12'h008;
    localparam logic [11:0] ADDRESS_INDEX = 12'h00C;
    localparam logic [11:0] ADDRESS_DATA = 12'h040;
    localparam logic [11:0] ADDRESS_UNMAPPED = 12'hFFC;
    localparam logic [31:0] COMMAND_REWRITE_WRITE = 32'h0000_0016;
    localparam logic [31:0] COMMAND_CONTROL_WRITE = 32'h0000_0017;

    // ports
    logic        clk;
    logic        pclk;
    logic        rst_n;
    logic        presetn;
    logic        desc_valid;
    logic        desc_ready;
    logic [95:0] desc_data;
    logic        verdict_valid;
    logic        verdict_ready;
    logic [31:0] verdict_data;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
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
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .verdict_valid (verdict_valid),
        .verdict_ready (verdict_ready),
        .verdict_data  (verdict_data),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // clocks
    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_LOW_NS) clk = 1'b1;
            #(CLK_HIGH_NS) clk = 1'b0;
        end
    end

    initial begin
        pclk = 1'b0;
        #(PCLK_PHASE_NS);
        forever begin
            pclk = 1'b1;
            #(PCLK_HALF_NS) pclk = 1'b0;
            #(PCLK_HALF_NS);
        end
    end

    // unknown outputs, counted from the end of each reset's minimum length
    bit core_checked;
    bit apb_checked;
    int core_samples;
    int ready_samples;
    int apb_samples;
    int unknown [string];
    int failures;

    task automatic sample(input string name, input logic value);
        if ($isunknown(value)) begin
            if (!unknown.exists(name)) begin
                unknown[name] = 0;
            end
            if (unknown[name] < REPORT_LIMIT) begin
                $display("%t: %s is %b", $realtime, name, value);
            end
            unknown[name]++;
        end
    endtask

    always @(negedge clk) begin
        if (core_checked) begin
            sample("desc_ready", desc_ready);
            sample("verdict_valid", verdict_valid);
            core_samples++;
            ready_samples += desc_ready === 1'b1;
        end
    end

    always @(negedge pclk) begin
        if (apb_checked) begin
            sample("apb_pready", apb_pready);
            sample("apb_pslverr", apb_pslverr);
            apb_samples++;
        end
    end

    // one APB transfer, driven after a rising pclk edge
    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] value,
                                output logic [31:0] read_value, output logic error);
        int waits = 0;
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = value;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        do begin
            @(posedge pclk);
            waits++;
        end while (apb_pready === 1'b0 && waits < POLL_LIMIT);
        if (apb_pready !== 1'b1) begin
            fail($sformatf("a transfer to 0x%h ended on apb_pready %b", address, apb_pready));
        end
        read_value = apb_prdata;
        error = apb_pslverr;
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic fail(input string message);
        $error("%s", message);
        failures++;
    endtask

    // a table command from the staged data, polled until it ends
    task automatic table_write(input logic [31:0] command, input logic [31:0] data);
        logic [31:0] value;
        logic        error;
        int          polls = 0;
        apb_transfer(1'b1, ADDRESS_DATA, data, value, error);
        apb_transfer(1'b1, ADDRESS_COMMAND, command, value, error);
        if (error !== 1'b0) begin
            fail($sformatf("COMMAND write 0x%h ended with apb_pslverr %b", command, error));
        end
        do begin
            apb_transfer(1'b0, ADDRESS_STATUS, '0, value, error);
            polls++;
        end while (value[0] !== 1'b0 && polls < POLL_LIMIT);
        if (value[1:0] !== 2'b10) begin
            fail($sformatf("STATUS reads %b after %0d polls of command 0x%h", value[3:0], polls, command));
        end
    endtask

    initial begin
        logic [31:0] value;
        logic        error;
        int          polls;

        $timeformat(-9, 3, " ns", 12);
        failures = 0;
        core_checked = 1'b0;
        apb_checked = 1'b0;
        core_samples = 0;
        ready_samples = 0;
        apb_samples = 0;

        // functional mode, idle ports, both resets asserted from the start
        rst_n = 1'b0;
        presetn = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        desc_valid = 1'b0;
        desc_data = '0;
        verdict_ready = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;

        // each reset held for its minimum length
        fork
            begin
                #(APB_RESET_NS);
                apb_checked = 1'b1;
                sample("apb_pready", apb_pready);
                sample("apb_pslverr", apb_pslverr);
                presetn = 1'b1;
            end
            begin
                #(CORE_RESET_NS);
                core_checked = 1'b1;
                sample("desc_ready", desc_ready);
                sample("verdict_valid", verdict_valid);
                rst_n = 1'b1;
            end
        join

        // register accesses and a table write once both resets have ended
        apb_transfer(1'b0, ADDRESS_ID, '0, value, error);
        apb_transfer(1'b0, ADDRESS_UNMAPPED, '0, value, error);
        if (error !== 1'b1) begin
            fail($sformatf("an access to 0x%h ended with apb_pslverr %b", ADDRESS_UNMAPPED, error));
        end
        apb_transfer(1'b1, ADDRESS_INDEX, 32'd0, value, error);
        apb_transfer(1'b1, ADDRESS_DATA + 12'd4, 32'd0, value, error);
        polls = 0;
        do begin
            apb_transfer(1'b0, ADDRESS_STATUS, '0, value, error);
            polls++;
        end while (value[3] === 1'b1 && polls < POLL_LIMIT);
        table_write(COMMAND_REWRITE_WRITE, 32'd0);

        // traffic enabled, so that the credits and slots run with no descriptor offered
        table_write(COMMAND_CONTROL_WRITE, 32'd1);

        if ($realtime < RUN_NS) begin
            #(RUN_NS - $realtime);
        end
        if (ready_samples == 0) begin
            fail("desc_ready never rose once traffic was enabled");
        end
        foreach (unknown[name]) begin
            fail($sformatf("%s unknown in %0d samples", name, unknown[name]));
        end
        $display("reset check: %0d core samples (desc_ready high in %0d) and %0d APB samples from the end of the minimum reset lengths",
                 core_samples, ready_samples, apb_samples);
        if (failures == 0) begin
            $display("reset check: PASS");
        end else begin
            $display("reset check: FAIL, %0d problems", failures);
        end
        $finish;
    end

endmodule
