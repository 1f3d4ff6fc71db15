// ============================================================================
// frontend_tx_pkg.sv
// Link transmitter model for the front-end testbenches
// ============================================================================

package frontend_tx_pkg;

    localparam int     LANE_BLOCKS_PER_MARKER = 744;
    localparam longint LINK_BLOCKS_PER_MARKER = 1488;

    localparam logic [7:0] CODE_AM    = 8'h78;
    localparam logic [7:0] CODE_IDLE  = 8'h1E;
    localparam logic [7:0] CODE_EVENT = 8'hE1;
    localparam logic [7:0] CODE_PAD   = 8'h87;

    localparam logic [1:0] HEADER_DATA    = 2'b10;  // bit 0 = 0, bit 1 = 1
    localparam logic [1:0] HEADER_CONTROL = 2'b01;  // bit 0 = 1, bit 1 = 0

    typedef enum int {
        KIND_DATA,
        KIND_AM,
        KIND_IDLE,
        KIND_EVENT,
        KIND_PAD,
        KIND_UNKNOWN
    } kind_t;

    typedef struct {
        kind_t       kind;
        logic [63:0] payload;
        longint      index;
    } block_t;

    // ------------------------------------------------------------------------
    // Payloads
    // ------------------------------------------------------------------------

    // Data block g carries g in its low word and a hash of g in its high word.
    function automatic logic [63:0] data_payload(longint index);
        logic [31:0] hash;
        hash = 32'(index) * 32'h9E37_79B1;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h85EB_CA6B;
        hash = hash ^ (hash >> 13);
        return {hash, 32'(index)};
    endfunction

    function automatic logic [63:0] control_payload(logic [7:0] code, logic [7:0] byte1, logic [7:0] byte2);
        return {40'd0, byte2, byte1, code};
    endfunction

    // Lane output type of a block as the receiver must decode it
    function automatic int expected_type(kind_t kind, logic [1:0] header);
        if (header != HEADER_CONTROL) begin
            return 0;
        end
        case (kind)
            KIND_AM:    return 1;
            KIND_EVENT: return 2;
            KIND_PAD:   return 3;
            KIND_IDLE:  return -1;
            default:    return 0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // One lane: block list, scrambler and serializer
    // ------------------------------------------------------------------------

    class lane_tx;
        block_t      blocks[$];
        logic [1:0]  bad_header[int];
        bit          omit[int];
        int          last_edge[int];

        logic [57:0]  scrambler;
        logic [127:0] bits;
        bit           history[$];
        int           count;
        int           next;
        int           prefix_bits;
        logic [63:0]  random_state;
        int           tap = 39;
        int           noise_until = 0;

        function new(logic [63:0] seed, logic [57:0] scrambler_seed);
            random_state = seed | 64'd1;
            scrambler    = scrambler_seed;
            bits         = '0;
            count        = 0;
            next         = 0;
            prefix_bits  = 0;
        endfunction

        function logic [63:0] random64();
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 7);
            random_state = random_state ^ (random_state << 17);
            return random_state;
        endfunction

        function void add(kind_t kind, logic [63:0] payload, longint index);
            block_t entry;
            entry.kind    = kind;
            entry.payload = payload;
            entry.index   = index;
            blocks.push_back(entry);
        endfunction

        function logic [1:0] header_of(int position);
            if (bad_header.exists(position)) begin
                return bad_header[position];
            end
            return (blocks[position].kind == KIND_DATA) ? HEADER_DATA : HEADER_CONTROL;
        endfunction

        // Transmit scrambler s[n] = p[n] ^ s[n-39] ^ s[n-58], payload only
        function logic [65:0] encode(int position);
            logic [121:0] line;
            logic [63:0]  payload;
            payload = blocks[position].payload;
            line = {64'd0, scrambler};
            for (int n = 0; n < 64; n++) begin
                line[n + 58] = payload[n] ^ line[n + 58 - tap] ^ line[n];
            end
            scrambler = line[121:64];
            return {line[121:58], header_of(position)};
        endfunction

        function void push(logic [65:0] value, int width);
            logic [127:0] masked;
            masked = {62'd0, value} & ((128'd1 << width) - 128'd1);
            for (int i = 0; i < width; i++) begin
                history.push_back(value[i]);
            end
            bits   = bits | (masked << count);
            count  = count + width;
        endfunction

        // Next 32 line bits, bit 0 first. capture_edge is the clock edge that will
        // capture the word.
        function logic [31:0] next_word(int capture_edge);
            logic [31:0] word;
            while (count < 32) begin
                if (prefix_bits > 0) begin
                    int width;
                    width = (prefix_bits > 64) ? 64 : prefix_bits;
                    push({2'b00, random64()}, width);
                    prefix_bits = prefix_bits - width;
                end else if (next < blocks.size()) begin
                    if (next < noise_until) begin
                        // the scrambler runs on, the line carries noise
                        void'(encode(next));
                        push({random64(), 2'b00} ^ {64'd0, 2'(random64())}, 66);
                    end else if (!omit.exists(next)) begin
                        push(encode(next), 66);
                        last_edge[next] = capture_edge + (count - 1) / 32;
                    end
                    next = next + 1;
                end else begin
                    // idle blocks after the list
                    add(KIND_IDLE, control_payload(CODE_IDLE, 8'd0, 8'd0), -1);
                end
            end
            word  = bits[31:0];
            bits  = bits >> 32;
            count = count - 32;
            return word;
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Link: striping, markers, control blocks
    // ------------------------------------------------------------------------

    class link_tx;
        lane_tx      lane[2];
        bit          event_before[longint];
        bit          pad_before[longint];
        logic [63:0] random_state;

        // options, set before build()
        int          link_id          = 0;
        int          event_per_mille  = 25;
        int          pad_per_mille    = 10;
        int          idle_per_mille   = 30;
        longint      event_at_marker  = -1;
        longint      event_and_pad_at = -1;
        longint      event_burst_at   = -1;
        longint      bad_count_at[2]  = '{-1, -1};
        longint      bad_lane_at[2]   = '{-1, -1};

        function new(logic [63:0] seed);
            random_state = seed | 64'd1;
            lane[0] = new(seed ^ 64'h1111_2222_3333_4444, 58'h2AA_5555_0F0F_1234);
            lane[1] = new(seed ^ 64'h5555_6666_7777_8888, 58'h155_AAAA_F0F0_4321);
        endfunction

        function int random_below(int limit);
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 7);
            random_state = random_state ^ (random_state << 17);
            return int'(random_state[31:0] % 32'(limit));
        endfunction

        function void both(kind_t kind, logic [63:0] payload);
            lane[0].add(kind, payload, -1);
            lane[1].add(kind, payload, -1);
        endfunction

        // Link data blocks first .. first + total - 1. A marker goes in front
        // of every block whose index is a multiple of 1488. EVENTs stay at
        // least 3 blocks apart, as frames are 3 blocks long.
        function void build(longint first, longint total);
            longint last_event;
            last_event = -100;
            for (longint g = first; g < first + total; g++) begin
                if (g % LINK_BLOCKS_PER_MARKER == 0) begin
                    longint marker;
                    marker = g / LINK_BLOCKS_PER_MARKER;
                    if (marker == event_at_marker) begin
                        both(KIND_EVENT, control_payload(CODE_EVENT, 8'd0, 8'd0));
                        event_before[g] = 1'b1;
                        last_event = g;
                    end
                    for (int j = 0; j < 2; j++) begin
                        logic [7:0] count;
                        logic [7:0] number;
                        count  = 8'(marker);
                        number = 8'(2 * link_id + j);
                        if (marker == bad_count_at[j]) begin
                            count = count + 8'd7;
                        end
                        if (marker == bad_lane_at[j]) begin
                            number = number ^ 8'h01;
                        end
                        lane[j].add(KIND_AM, control_payload(CODE_AM, number, count), -1);
                    end
                end
                if (g % 31 == 0 && random_below(1000) < idle_per_mille) begin
                    int idles;
                    idles = 1 + random_below(3);
                    for (int k = 0; k < idles; k++) begin
                        both(KIND_IDLE, control_payload(CODE_IDLE, 8'd0, 8'd0));
                    end
                end
                if (g >= event_burst_at && g < event_burst_at + 30 && g % 3 == 0) begin
                    both(KIND_EVENT, control_payload(CODE_EVENT, 8'd0, 8'd0));
                    event_before[g] = 1'b1;
                    last_event      = g;
                end else if (g == event_and_pad_at) begin
                    both(KIND_PAD, control_payload(CODE_PAD, 8'd0, 8'd0));
                    both(KIND_EVENT, control_payload(CODE_EVENT, 8'd0, 8'd0));
                    pad_before[g]   = 1'b1;
                    event_before[g] = 1'b1;
                    last_event      = g;
                end else if (g % 3 == 0 && g - last_event >= 3 && (g <= event_and_pad_at - 3 || g > event_and_pad_at)
                             && random_below(1000) < event_per_mille) begin
                    both(KIND_EVENT, control_payload(CODE_EVENT, 8'd0, 8'd0));
                    event_before[g] = 1'b1;
                    last_event = g;
                end
                if (g % 3 == 0 && random_below(1000) < pad_per_mille) begin
                    both(KIND_PAD, control_payload(CODE_PAD, 8'd0, 8'd0));
                    pad_before[g] = 1'b1;
                end
                lane[g[0]].add(KIND_DATA, data_payload(g), g);
            end
        endfunction

        // Position of every link data block in its lane's list, taken again
        // after blocks are inserted
        int position[longint];

        function void index_positions();
            position.delete();
            for (int j = 0; j < 2; j++) begin
                foreach (lane[j].blocks[i]) begin
                    if (lane[j].blocks[i].kind == KIND_DATA) begin
                        position[lane[j].blocks[i].index] = i;
                    end
                end
            end
        endfunction

        function void insert_idles(int lane_number, longint next_data, int total);
            int at;
            index_positions();
            at = position[next_data];
            for (int k = 0; k < total; k++) begin
                block_t entry;
                entry.kind    = KIND_IDLE;
                entry.payload = control_payload(CODE_IDLE, 8'd0, 8'd0);
                entry.index   = -1;
                lane[lane_number].blocks.insert(at, entry);
            end
            index_positions();
        endfunction
    endclass

endpackage
