package tcb_ref_pkg;

    localparam int TABLE_PROFILE       = 0;
    localparam int TABLE_TEMPLATE_LOW  = 1;
    localparam int TABLE_TEMPLATE_HIGH = 2;
    localparam int TABLE_BAMAP         = 3;
    localparam int TABLE_METER         = 4;
    localparam int TABLE_COUNTER       = 5;
    localparam int TABLE_REWRITE       = 6;
    localparam int TABLE_CONTROL       = 7;

    localparam int OP_READ       = 0;
    localparam int OP_WRITE      = 1;
    localparam int OP_READ_CLEAR = 2;

    localparam int GREEN  = 0;
    localparam int YELLOW = 1;
    localparam int RED    = 2;
    localparam int PHB_EF = 5;

    localparam int REFRESH_SLOTS = 8192;
    localparam int COMMAND_SLOTS = 4096;
    localparam int FIFO_DEPTH    = 16;
    localparam int BUCKETS       = 2048;
    localparam int LATENCY_LIMIT = 22;

    typedef logic [255:0] word_t;

    // expected verdict of one accepted descriptor
    typedef struct {
        logic [31:0] verdict;
        logic [31:0] care;
        bit          has_alternative;
        logic [31:0] alternative;
        int          egress;
        int          bucket;
        longint      accept_cycle;
        bit          from_case;
        logic [31:0] case_verdict;
    } expectation_t;

    // shadow tables and what of them is known
    word_t tables [8][2048];
    bit    known  [8][2048];
    int    rules_per_template = 8;

    function automatic int index_bits(int table_code);
        case (table_code)
            TABLE_PROFILE:       return 9;
            TABLE_TEMPLATE_LOW:  return 6;
            TABLE_TEMPLATE_HIGH: return 6;
            TABLE_BAMAP:         return 8;
            TABLE_METER:         return 11;
            TABLE_COUNTER:       return 11;
            TABLE_REWRITE:       return 7;
            default:             return 0;
        endcase
    endfunction

    function automatic int word_bits(int table_code);
        case (table_code)
            TABLE_PROFILE:       return 32;
            TABLE_TEMPLATE_LOW:  return 256;
            TABLE_TEMPLATE_HIGH: return 256;
            TABLE_BAMAP:         return 32;
            TABLE_METER:         return 128;
            TABLE_COUNTER:       return 64;
            TABLE_REWRITE:       return 64;
            default:             return 1;
        endcase
    endfunction

    function automatic int data_words(int table_code);
        return (word_bits(table_code) + 31) / 32;
    endfunction

    function automatic word_t word_mask(int table_code);
        word_t all_ones = '1;
        return all_ones >> (256 - word_bits(table_code));
    endfunction

    function automatic int entry(int table_code, int index);
        return index & ((1 << index_bits(table_code)) - 1);
    endfunction

    function automatic void forget_all();
        for (int t = 0; t < 8; t++) begin
            for (int i = 0; i < 2048; i++) begin
                known[t][i] = 0;
                tables[t][i] = '0;
            end
        end
    endfunction

    function automatic void store(int table_code, int index, word_t value);
        tables[table_code][entry(table_code, index)] = value & word_mask(table_code);
        known[table_code][entry(table_code, index)] = 1;
    endfunction

    function automatic void forget(int table_code, int index);
        known[table_code][entry(table_code, index)] = 0;
    endfunction

    // meter arithmetic

    function automatic longint unsigned rate_units(logic [11:0] rate);
        int exponent = rate[11:8] > 8 ? 8 : int'(rate[11:8]);
        return longint'(rate[7:0]) << (exponent + 7);
    endfunction

    function automatic longint unsigned burst_units(logic [11:0] burst);
        return longint'(burst) << 18;
    endfunction

    function automatic logic [19:0] tick_of_cycle(longint cycle);
        return 20'(cycle / 256);
    endfunction

    function automatic logic [127:0] refill(logic [127:0] word, logic [19:0] tick);
        logic [19:0] elapsed;
        longint unsigned tc;
        longint unsigned tp;
        logic [127:0] result;
        elapsed = tick - word[127:108];
        tc = longint'(word[77:48]) + rate_units(word[11:0]) * longint'(elapsed);
        tp = longint'(word[107:78]) + rate_units(word[23:12]) * longint'(elapsed);
        if (tc > burst_units(word[35:24])) tc = burst_units(word[35:24]);
        if (tp > burst_units(word[47:36])) tp = burst_units(word[47:36]);
        result = word;
        result[77:48] = 30'(tc);
        result[107:78] = 30'(tp);
        result[127:108] = tick;
        return result;
    endfunction

    function automatic logic [127:0] meter_write(logic [127:0] old_word, logic [127:0] staged,
                                                 bit replace_tokens, logic [19:0] tick);
        logic [127:0] result;
        logic [127:0] refilled;
        longint unsigned tc;
        longint unsigned tp;
        refilled = refill(old_word, tick);
        tc = replace_tokens ? longint'(staged[77:48]) : longint'(refilled[77:48]);
        tp = replace_tokens ? longint'(staged[107:78]) : longint'(refilled[107:78]);
        if (tc > burst_units(staged[35:24])) tc = burst_units(staged[35:24]);
        if (tp > burst_units(staged[47:36])) tp = burst_units(staged[47:36]);
        result = '0;
        result[47:0] = staged[47:0];
        result[77:48] = 30'(tc);
        result[107:78] = 30'(tp);
        result[127:108] = tick;
        return result;
    endfunction

    function automatic void meter_descriptor(logic [127:0] word, logic [19:0] tick, int length,
                                             bit color_blind, logic [1:0] precolor,
                                             output int color, output logic [127:0] updated);
        logic [127:0] refilled;
        longint unsigned tc;
        longint unsigned tp;
        longint unsigned need;
        int pre;
        refilled = refill(word, tick);
        tc = longint'(refilled[77:48]);
        tp = longint'(refilled[107:78]);
        need = longint'(length) * 2048;
        pre = precolor == 2'd3 ? RED : int'(precolor);
        if (color_blind) pre = GREEN;
        if (pre == RED || tp < need) begin
            color = RED;
        end else if (pre == YELLOW || tc < need) begin
            color = YELLOW;
            tp -= need;
        end else begin
            color = GREEN;
            tp -= need;
            tc -= need;
        end
        updated = refilled;
        updated[77:48] = 30'(tc);
        updated[107:78] = 30'(tp);
    endfunction

    // classification

    function automatic bit rule_matches(logic [63:0] rule, logic [5:0] dscp, logic [7:0] protocol,
                                        logic [15:0] source_port, logic [15:0] destination_port);
        logic [15:0] port;
        if (!rule[0]) return 0;
        if (((dscp ^ rule[6:1]) & rule[12:7]) != 0) return 0;
        if (!rule[21] && protocol != rule[20:13]) return 0;
        port = rule[22] ? destination_port : source_port;
        return port >= rule[38:23] && port <= rule[54:39];
    endfunction

    function automatic logic [5:0] new_dscp(logic [63:0] rewrite, int phb, int color, logic [5:0] arriving);
        logic [5:0] field;
        if (rewrite[56 + phb]) return arriving;
        field = rewrite[6 * phb +: 6];
        if (phb >= 1 && phb <= 4) return 6'(int'(field) + 2 * color);
        return field;
    endfunction

    // computes the verdict of a descriptor metered at a tick and applies its meter and counter
    // updates. Returns 0 when an entry that it needs is not known.
    function automatic bit descriptor(logic [95:0] d, logic [19:0] tick, output expectation_t e,
                                      input bit has_rewrite_alternative, input logic [63:0] rewrite_alternative);
        logic [8:0]  subscriber;
        logic [5:0]  dscp;
        logic [31:0] profile;
        logic [63:0] rule;
        logic [31:0] ba;
        logic [63:0] rewrite;
        logic [63:0] count;
        logic [127:0] updated;
        int klass;
        int bucket;
        int phb;
        int color;
        int length;
        bit matched;
        bit drop;

        subscriber = d[28:20];
        dscp = d[34:29];
        length = int'(d[88:75]);
        e = '{default: 0};
        if (!known[TABLE_PROFILE][subscriber]) return 0;
        profile = tables[TABLE_PROFILE][subscriber][31:0];
        klass = int'(profile[7:6]);
        matched = 0;
        for (int i = 0; i < rules_per_template && !matched; i++) begin
            int half = i < 4 ? TABLE_TEMPLATE_LOW : TABLE_TEMPLATE_HIGH;
            if (!known[half][profile[5:0]]) return 0;
            rule = tables[half][profile[5:0]][64 * (i % 4) +: 64];
            if (rule_matches(rule, dscp, d[42:35], d[58:43], d[74:59])) begin
                matched = 1;
                klass = int'(rule[56:55]);
            end
        end

        bucket = int'({subscriber, 2'(klass)});
        if (!known[TABLE_BAMAP][{2'(klass), dscp}]) return 0;
        if (!known[TABLE_METER][bucket]) return 0;
        if (!known[TABLE_REWRITE][d[95:89]]) return 0;
        ba = tables[TABLE_BAMAP][{2'(klass), dscp}][31:0];
        phb = int'(ba[2:0]);
        meter_descriptor(tables[TABLE_METER][bucket][127:0], tick, length, profile[8], ba[4:3], color, updated);
        tables[TABLE_METER][bucket] = {128'b0, updated};

        if (known[TABLE_COUNTER][bucket]) begin
            count = tables[TABLE_COUNTER][bucket][63:0];
            if (color == GREEN) count[31:0] = count[31:0] + 32'(length);
            else count[63:32] = count[63:32] + 32'(length);
            tables[TABLE_COUNTER][bucket] = {192'b0, count};
        end

        rewrite = tables[TABLE_REWRITE][d[95:89]][63:0];
        drop = phb == PHB_EF && color != GREEN;
        e.verdict = {drop, 2'(color), 3'(phb), new_dscp(rewrite, phb, color, dscp), d[19:0]};
        e.care = '1;
        // the interface does not fix the PHB field or the rewrite of the reserved codes 6 and 7
        if (phb > PHB_EF) e.care[28:20] = '0;
        e.has_alternative = has_rewrite_alternative;
        e.alternative = {e.verdict[31:26], new_dscp(rewrite_alternative, phb, color, dscp), e.verdict[19:0]};
        e.egress = int'(d[95:89]);
        e.bucket = bucket;
        return 1;
    endfunction

    function automatic void refresh(int bucket, logic [19:0] tick);
        if (known[TABLE_METER][bucket]) begin
            tables[TABLE_METER][bucket] = {128'b0, refill(tables[TABLE_METER][bucket][127:0], tick)};
        end
    endfunction

    function automatic void command(int table_code, int op, int index, word_t data, bit replace_tokens,
                                    logic [19:0] tick, output word_t result, output bit result_known);
        int i;
        i = table_code == TABLE_CONTROL ? 0 : entry(table_code, index);
        result = tables[table_code][i];
        result_known = known[table_code][i];
        if (op == OP_WRITE) begin
            if (table_code == TABLE_METER) begin
                if (replace_tokens || known[table_code][i]) begin
                    store(table_code, i, {128'b0, meter_write(tables[table_code][i][127:0], data[127:0],
                                                             replace_tokens, tick)});
                end
            end else begin
                store(table_code, i, data);
            end
        end else if (op == OP_READ_CLEAR) begin
            store(table_code, i, '0);
        end
    endfunction

endpackage
