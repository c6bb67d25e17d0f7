module tcb_classifier
    import tcb_pkg::*;
(
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [8:0]   in_subscriber,
    input  logic [5:0]   in_dscp,
    input  logic [7:0]   in_protocol,
    input  logic [15:0]  in_src_port,
    input  logic [15:0]  in_dst_port,
    output logic         out_valid,
    output logic [1:0]   out_class,
    output logic         out_color_blind,
    input  logic         access_valid,
    input  logic [2:0]   access_table,
    input  logic         access_write,
    input  logic [10:0]  access_index,
    input  logic [255:0] access_wdata,
    output logic         access_done,
    output logic [255:0] access_rdata
);

    localparam int TEMPLATE_MACROS = (RULES_PER_TEMPLATE > 4) ? 2 : 1;

    // A register's suffix is the cycle after in_valid in which it is used. The inputs
    // address the profile macros in cycle 0, so they must come straight from registers.

    // descriptor valids
    logic valid_1;
    logic valid_2;
    logic valid_3;
    logic valid_4;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_1   <= 1'b0;
            valid_2   <= 1'b0;
            valid_3   <= 1'b0;
            valid_4   <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_1   <= in_valid;
            valid_2   <= valid_1;
            valid_3   <= valid_2;
            valid_4   <= valid_3;
            out_valid <= valid_4;
        end
    end

    // access valids
    logic access_1;
    logic access_2;
    logic access_3;
    logic access_4;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            access_1    <= 1'b0;
            access_2    <= 1'b0;
            access_3    <= 1'b0;
            access_4    <= 1'b0;
            access_done <= 1'b0;
        end else begin
            access_1    <= access_valid;
            access_2    <= access_1;
            access_3    <= access_2;
            access_4    <= access_3;
            access_done <= access_4;
        end
    end

    // access command
    logic         access_clk;
    logic         held_profile;
    logic         held_template_low;
    logic         held_template_high;
    logic         held_write;
    logic [8:0]   held_index;
    logic [255:0] access_data;

    tcb_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        held_profile       <= access_table == TABLE_PROFILE;
        held_template_low  <= access_table == TABLE_TEMPLATE_LOW;
        held_template_high <= access_table == TABLE_TEMPLATE_HIGH;
        held_write         <= access_write;
        held_index         <= access_index[8:0];
    end

    // descriptor fields for the comparators
    logic        stage_1_clk;
    logic        subscriber_high_1;
    logic [5:0]  dscp_1;
    logic [7:0]  protocol_1;
    logic [15:0] src_port_1;
    logic [15:0] dst_port_1;

    tcb_clock_gate u_stage_1_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_1_clk)
    );

    always_ff @(posedge stage_1_clk) begin
        subscriber_high_1 <= in_subscriber[8];
        dscp_1            <= in_dscp;
        protocol_1        <= in_protocol;
        src_port_1        <= in_src_port;
        dst_port_1        <= in_dst_port;
    end

    // profile read
    logic [1:0]  profile_ce;
    logic        profile_we;
    logic [7:0]  profile_addr;
    logic [31:0] profile_rdata [2];
    logic [31:0] profile_word;

    assign profile_addr  = access_1 ? held_index[7:0] : in_subscriber[7:0];
    assign profile_we    = access_1 && held_write;
    assign profile_ce[0] = (in_valid && !in_subscriber[8]) || (access_1 && held_profile && !held_index[8]);
    assign profile_ce[1] = (in_valid && in_subscriber[8]) || (access_1 && held_profile && held_index[8]);

    tcb_sram_256x32 u_profile_sram_0 (
        .clk   (clk),
        .ce    (profile_ce[0]),
        .we    (profile_we),
        .addr  (profile_addr),
        .wdata (access_data[31:0]),
        .rdata (profile_rdata[0])
    );

    tcb_sram_256x32 u_profile_sram_1 (
        .clk   (clk),
        .ce    (profile_ce[1]),
        .we    (profile_we),
        .addr  (profile_addr),
        .wdata (access_data[31:0]),
        .rdata (profile_rdata[1])
    );

    // an access read returns in cycle 2, a descriptor read in cycle 1
    assign profile_word = (access_2 ? held_index[8] : subscriber_high_1) ? profile_rdata[1] : profile_rdata[0];

    // profile fields
    // These need no enable, since every use falls in the cycle after they load.
    logic [5:0] template_number_2;
    logic [1:0] default_class_2;
    logic       color_blind_2;

    always_ff @(posedge clk) begin
        template_number_2 <= profile_word[5:0];
        default_class_2   <= profile_word[7:6];
        color_blind_2     <= profile_word[8];
    end

    // descriptor fields at the template read
    logic        stage_3_clk;
    logic [5:0]  dscp_3;
    logic [7:0]  protocol_3;
    logic [15:0] src_port_3;
    logic [15:0] dst_port_3;
    logic [1:0]  default_class_3;
    logic        color_blind_3;

    tcb_clock_gate u_stage_3_gate (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (scan_en),
        .gated_clk   (stage_3_clk)
    );

    always_ff @(posedge stage_3_clk) begin
        dscp_3          <= dscp_1;
        protocol_3      <= protocol_1;
        src_port_3      <= src_port_1;
        dst_port_3      <= dst_port_1;
        default_class_3 <= default_class_2;
        color_blind_3   <= color_blind_2;
    end

    // template read
    logic         template_low_ce;
    logic         template_we;
    logic [5:0]   template_addr;
    logic [255:0] template_rdata [2];

    assign template_addr   = access_3 ? held_index[5:0] : template_number_2;
    assign template_we     = access_3 && held_write;
    assign template_low_ce = valid_2 || (access_3 && held_template_low);

    tcb_sram_64x256 u_template_sram_0 (
        .clk   (clk),
        .ce    (template_low_ce),
        .we    (template_we),
        .addr  (template_addr),
        .wdata (access_data),
        .rdata (template_rdata[0])
    );

    if (TEMPLATE_MACROS == 2) begin : high_rules
        logic template_high_ce;

        assign template_high_ce = valid_2 || (access_3 && held_template_high);

        tcb_sram_64x256 u_template_sram_1 (
            .clk   (clk),
            .ce    (template_high_ce),
            .we    (template_we),
            .addr  (template_addr),
            .wdata (access_data),
            .rdata (template_rdata[1])
        );
    end else begin : no_high_rules
        assign template_rdata[1] = '0;
    end

    // rule comparators on the template read data
    logic [RULES_PER_TEMPLATE-1:0] rule_match;
    logic [1:0]                    rule_class [RULES_PER_TEMPLATE];

    for (genvar rule = 0; rule < RULES_PER_TEMPLATE; rule++) begin : rules
        tcb_rule_match u_rule_match (
            .rule     (template_rdata[rule / 4][64 * (rule % 4) +: 55]),
            .dscp     (dscp_3),
            .protocol (protocol_3),
            .src_port (src_port_3),
            .dst_port (dst_port_3),
            .match    (rule_match[rule])
        );

        assign rule_class[rule] = template_rdata[rule / 4][64 * (rule % 4) + 55 +: 2];
    end

    // match results
    logic                          stage_4_clk;
    logic [RULES_PER_TEMPLATE-1:0] rule_match_4;
    logic [1:0]                    rule_class_4 [RULES_PER_TEMPLATE];

    tcb_clock_gate u_stage_4_gate (
        .clk         (clk),
        .enable      (valid_3),
        .test_enable (scan_en),
        .gated_clk   (stage_4_clk)
    );

    always_ff @(posedge stage_4_clk) begin
        rule_match_4 <= rule_match;
        rule_class_4 <= rule_class;
    end

    // first match
    logic [1:0] class_4;

    always_comb begin
        class_4 = default_class_3;
        for (int rule = RULES_PER_TEMPLATE - 1; rule >= 0; rule--) begin
            if (rule_match_4[rule]) begin
                class_4 = rule_class_4[rule];
            end
        end
    end

    always_ff @(posedge clk) begin
        out_class       <= class_4;
        out_color_blind <= color_blind_3;
    end

    // access data
    // One register holds the write data of a write and the read word of a read, since
    // only one access is in flight. A profile read loads it in cycle 2 and a template
    // read in cycle 4, and it is presented with access_done in cycle 5.
    logic         load_write;
    logic         load_profile;
    logic         load_template;
    logic         data_clk;
    logic [255:0] data_next;

    assign load_write    = access_valid && access_write;
    assign load_profile  = access_2 && held_profile && !held_write;
    assign load_template = access_4 && (held_template_low || held_template_high) && !held_write;

    always_comb begin
        if (load_profile) begin
            data_next = {224'd0, profile_word};
        end else if (load_template) begin
            data_next = held_template_high ? template_rdata[1] : template_rdata[0];
        end else begin
            data_next = access_wdata;
        end
    end

    tcb_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load_write || load_profile || load_template),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        access_data <= data_next;
    end

    assign access_rdata = access_data;

    // interface rules
    // A descriptor or access comes only in the first cycle of a slot, and a new access
    // waits for the one in flight, whose data register it would overwrite.
    assert property (@(posedge clk) disable iff (!reset_n) !(in_valid && (valid_1 || access_1)));
    assert property (@(posedge clk) disable iff (!reset_n) !(access_valid && (valid_1 || access_1 || access_2 || access_3 || access_4)));

endmodule
