// ============================================================================
// link_ref_pkg.sv
// Behavioural reference objects for the link testbenches
// ============================================================================

package link_ref_pkg;

    // ========================================================================
    // Formats
    // ========================================================================

    localparam int SEGMENT_BYTES           = 832;
    localparam int CRC_OFFSET              = 828;
    localparam int CODEWORD_BYTES          = 240;
    localparam int DATA_BYTES              = 208;
    localparam int PARITY_BYTES            = 32;
    localparam int CODEWORDS_PER_SEGMENT   = 4;
    localparam int WORDS_PER_CODEWORD      = 60;
    localparam int DATA_WORDS_PER_CODEWORD = 52;
    localparam int WORDS_PER_SEGMENT       = 240;
    localparam int BEATS_PER_SEGMENT       = 52;
    localparam int BRANCHES                = 60;
    localparam int BRANCH_STEP             = 4;
    localparam int LINE_DELAY_WORDS        = 3540;
    localparam int MAX_ERASURES            = 32;

    localparam logic [7:0] KIND_DATA           = 8'h00;
    localparam logic [7:0] KIND_IDLE           = 8'h01;
    localparam logic [7:0] KIND_IDLE_NO_NUMBER = 8'h03;

    typedef logic [7:0] segment_bytes_t  [SEGMENT_BYTES];
    typedef logic [7:0] codeword_bytes_t [CODEWORD_BYTES];
    typedef bit         codeword_flags_t [CODEWORD_BYTES];

    // ========================================================================
    // Random numbers
    // ========================================================================

    // xorshift32, so that expected data never depends on the simulator's
    // own generator
    function automatic int unsigned next_random(ref int unsigned state);
        if (state == 0) begin
            state = 32'h1234_5678;
        end
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int unsigned random_below(ref int unsigned state, input int unsigned limit);
        int unsigned value;
        value = next_random(state);
        return (limit == 0) ? 0 : value % limit;
    endfunction

    // ========================================================================
    // GF(256) and CRC tables
    // ========================================================================

    logic [7:0]  gf_exp_table [512];
    logic [7:0]  gf_log_table [256];
    logic [31:0] crc_table [256];
    logic [7:0]  rs_generator_table [PARITY_BYTES + 1];
    bit          tables_ready;

    localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

    // ========================================================================
    // Code and CRC
    // ========================================================================

    // Kept as class methods so that the simulator calls them instead of
    // expanding them at every call site
    class link_code;

        static function void init();
            logic [7:0] power;
            logic [31:0] value;
            logic [7:0] product;
            if (tables_ready) begin
                return;
            end

            power = 8'h01;
            for (int index = 0; index < 512; index++) begin
                gf_exp_table[index] = power;
                if (index < 255) begin
                    gf_log_table[power] = index[7:0];
                end
                power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
            end
            gf_log_table[0] = 8'h00;

            for (int index = 0; index < 256; index++) begin
                value = index;
                for (int step = 0; step < 8; step++) begin
                    value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
                end
                crc_table[index] = value;
            end

            // Coefficient k of x^k of g(x) = (x - 1)(x - 2)...(x - 2^31)
            foreach (rs_generator_table[index]) begin
                rs_generator_table[index] = 8'h00;
            end
            rs_generator_table[0] = 8'h01;
            for (int root = 0; root < PARITY_BYTES; root++) begin
                for (int index = root + 1; index >= 0; index--) begin
                    product = (rs_generator_table[index] == 0) ? 8'h00
                            : gf_exp_table[int'(gf_log_table[rs_generator_table[index]]) + root];
                    if (index == 0) begin
                        rs_generator_table[index] = product;
                    end else begin
                        rs_generator_table[index] = rs_generator_table[index - 1] ^ product;
                    end
                end
            end
            tables_ready = 1'b1;
        endfunction

        static function logic [7:0] mul(input logic [7:0] a, input logic [7:0] b);
            if (a == 0 || b == 0) begin
                return 8'h00;
            end
            return gf_exp_table[int'(gf_log_table[a]) + int'(gf_log_table[b])];
        endfunction

        static function logic [7:0] invert(input logic [7:0] a);
            return gf_exp_table[255 - int'(gf_log_table[a])];
        endfunction

        static function logic [7:0] divide(input logic [7:0] a, input logic [7:0] b);
            if (a == 0) begin
                return 8'h00;
            end
            return gf_exp_table[int'(gf_log_table[a]) + 255 - int'(gf_log_table[b])];
        endfunction

        static function logic [7:0] alpha(input int exponent);
            int reduced;
            reduced = exponent % 255;
            if (reduced < 0) begin
                reduced = reduced + 255;
            end
            return gf_exp_table[reduced];
        endfunction

        static function logic [31:0] crc_step(input logic [31:0] state, input logic [7:0] data);
            return (state >> 8) ^ crc_table[state[7:0] ^ data];
        endfunction

        static function logic [31:0] crc32_segment(input segment_bytes_t bytes);
            logic [31:0] state;
            init();
            state = CRC_INIT;
            for (int index = 0; index < CRC_OFFSET; index++) begin
                state = crc_step(state, bytes[index]);
            end
            return ~state;
        endfunction

        // Byte 0 is the coefficient of x^239 and the parity follows the data
        static function void rs_encode(input logic [7:0] data [DATA_BYTES], output codeword_bytes_t codeword);
            logic [7:0] remainder [PARITY_BYTES];
            logic [7:0] feedback;
            init();
            foreach (remainder[index]) begin
                remainder[index] = 8'h00;
            end
            for (int position = 0; position < DATA_BYTES; position++) begin
                feedback = data[position] ^ remainder[PARITY_BYTES - 1];
                for (int index = PARITY_BYTES - 1; index > 0; index--) begin
                    remainder[index] = remainder[index - 1] ^ mul(rs_generator_table[index], feedback);
                end
                remainder[0] = mul(rs_generator_table[0], feedback);
                codeword[position] = data[position];
            end
            for (int index = 0; index < PARITY_BYTES; index++) begin
                codeword[DATA_BYTES + index] = remainder[PARITY_BYTES - 1 - index];
            end
        endfunction

        static function void rs_syndromes(input codeword_bytes_t received, output logic [7:0] syndrome [PARITY_BYTES]);
            logic [7:0] root;
            logic [7:0] sum;
            init();
            for (int index = 0; index < PARITY_BYTES; index++) begin
                root = gf_exp_table[index];
                sum = 8'h00;
                for (int position = 0; position < CODEWORD_BYTES; position++) begin
                    sum = mul(sum, root) ^ received[position];
                end
                syndrome[index] = sum;
            end
        endfunction

        static function void rs_decode(input codeword_bytes_t received,
                                       input codeword_flags_t flags,
                                       output codeword_bytes_t corrected,
                                       output int erasures,
                                       output bit correctable,
                                       output bit check_passed);
            logic [7:0] syndrome [PARITY_BYTES];
            logic [7:0] locator [PARITY_BYTES + 1];
            logic [7:0] evaluator [PARITY_BYTES];
            int position_list [PARITY_BYTES];
            logic [7:0] location;
            logic [7:0] inverse;
            logic [7:0] power;
            logic [7:0] numerator;
            logic [7:0] denominator;

            init();
            corrected = received;
            erasures = 0;
            for (int position = 0; position < CODEWORD_BYTES; position++) begin
                if (flags[position]) begin
                    if (erasures < PARITY_BYTES) begin
                        position_list[erasures] = position;
                    end
                    erasures++;
                end
            end
            correctable = 1'b0;
            check_passed = 1'b0;
            if (erasures > MAX_ERASURES) begin
                return;
            end

            // Locator from the flagged positions
            foreach (locator[index]) begin
                locator[index] = 8'h00;
            end
            locator[0] = 8'h01;
            for (int entry = 0; entry < erasures; entry++) begin
                location = alpha(CODEWORD_BYTES - 1 - position_list[entry]);
                for (int index = entry + 1; index > 0; index--) begin
                    locator[index] = locator[index] ^ mul(locator[index - 1], location);
                end
            end

            // Evaluator and its check
            rs_syndromes(received, syndrome);
            for (int index = 0; index < PARITY_BYTES; index++) begin
                evaluator[index] = 8'h00;
                for (int term = 0; term <= index && term <= erasures; term++) begin
                    evaluator[index] = evaluator[index] ^ mul(locator[term], syndrome[index - term]);
                end
            end
            check_passed = 1'b1;
            for (int index = erasures; index < PARITY_BYTES; index++) begin
                if (evaluator[index] != 0) begin
                    check_passed = 1'b0;
                end
            end
            if (!check_passed) begin
                return;
            end
            correctable = 1'b1;

            // Forney values at the flagged positions
            for (int entry = 0; entry < erasures; entry++) begin
                inverse = invert(alpha(CODEWORD_BYTES - 1 - position_list[entry]));
                numerator = 8'h00;
                power = 8'h01;
                for (int index = 0; index < erasures; index++) begin
                    numerator = numerator ^ mul(evaluator[index], power);
                    power = mul(power, inverse);
                end
                denominator = 8'h00;
                power = inverse;
                for (int index = 1; index <= erasures; index++) begin
                    if (index % 2 == 1) begin
                        denominator = denominator ^ mul(locator[index], power);
                    end
                    power = mul(power, inverse);
                end
                corrected[position_list[entry]] = received[position_list[entry]] ^ divide(numerator, denominator);
            end
        endfunction

    endclass

    function automatic void tables_init();
        link_code::init();
    endfunction

    function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
        link_code::init();
        return link_code::mul(a, b);
    endfunction

    function automatic logic [7:0] gf_inv(input logic [7:0] a);
        link_code::init();
        return link_code::invert(a);
    endfunction

    function automatic logic [7:0] gf_div(input logic [7:0] a, input logic [7:0] b);
        link_code::init();
        return link_code::divide(a, b);
    endfunction

    function automatic logic [7:0] gf_alpha(input int exponent);
        link_code::init();
        return link_code::alpha(exponent);
    endfunction

    function automatic logic [31:0] crc32_update(input logic [31:0] state, input logic [7:0] data);
        link_code::init();
        return link_code::crc_step(state, data);
    endfunction

    function automatic logic [31:0] crc32_segment(input segment_bytes_t bytes);
        return link_code::crc32_segment(bytes);
    endfunction

    function automatic bit segment_crc_good(input segment_bytes_t bytes);
        logic [31:0] crc;
        crc = link_code::crc32_segment(bytes);
        return {bytes[CRC_OFFSET + 3], bytes[CRC_OFFSET + 2], bytes[CRC_OFFSET + 1], bytes[CRC_OFFSET]} == crc;
    endfunction

    function automatic void rs_encode(input logic [7:0] data [DATA_BYTES], output codeword_bytes_t codeword);
        link_code::rs_encode(data, codeword);
    endfunction

    function automatic void rs_syndromes(input codeword_bytes_t received, output logic [7:0] syndrome [PARITY_BYTES]);
        link_code::rs_syndromes(received, syndrome);
    endfunction

    function automatic bit rs_syndromes_zero(input codeword_bytes_t received);
        logic [7:0] syndrome [PARITY_BYTES];
        link_code::rs_syndromes(received, syndrome);
        foreach (syndrome[index]) begin
            if (syndrome[index] != 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // An uncorrectable codeword (more than 32 erasures, or an evaluator
    // coefficient from e to 31 not zero) is returned as received. The check
    // result is given apart from e so that a caller can judge a header.
    function automatic void rs_decode(input codeword_bytes_t received,
                                      input codeword_flags_t flags,
                                      output codeword_bytes_t corrected,
                                      output int erasures,
                                      output bit correctable,
                                      output bit check_passed);
        link_code::rs_decode(received, flags, corrected, erasures, correctable, check_passed);
    endfunction

    // ========================================================================
    // Codeword erasure patterns
    // ========================================================================

    // Erased bytes are garbled with a nonzero pattern so that a decoder that
    // ignores a flag is seen
    function automatic void erase_byte(inout codeword_bytes_t codeword,
                                       inout codeword_flags_t flags,
                                       input int position,
                                       ref int unsigned state);
        codeword[position] = codeword[position] ^ (8'(random_below(state, 255)) + 8'd1);
        flags[position] = 1'b1;
    endfunction

    function automatic void erase_range(inout codeword_bytes_t codeword,
                                        inout codeword_flags_t flags,
                                        input int first,
                                        input int count,
                                        ref int unsigned state);
        for (int position = first; position < first + count; position++) begin
            erase_byte(codeword, flags, position, state);
        end
    endfunction

    // count distinct positions chosen at random
    function automatic void erase_random(inout codeword_bytes_t codeword,
                                         inout codeword_flags_t flags,
                                         input int count,
                                         ref int unsigned state);
        int position;
        int placed;
        placed = 0;
        while (placed < count) begin
            position = random_below(state, CODEWORD_BYTES);
            if (!flags[position]) begin
                erase_byte(codeword, flags, position, state);
                placed++;
            end
        end
    endfunction

    // One byte changed without its flag
    function automatic void corrupt_unflagged(inout codeword_bytes_t codeword,
                                              input codeword_flags_t flags,
                                              ref int unsigned state);
        int position;
        do begin
            position = random_below(state, CODEWORD_BYTES);
        end while (flags[position]);
        codeword[position] = codeword[position] ^ (8'(random_below(state, 255)) + 8'd1);
    endfunction

    function automatic void clear_flags(output codeword_flags_t flags);
        foreach (flags[position]) begin
            flags[position] = 1'b0;
        end
    endfunction

    // ========================================================================
    // Segment
    // ========================================================================

    class link_segment;
        logic [7:0] bytes [SEGMENT_BYTES];

        function new();
            foreach (bytes[index]) begin
                bytes[index] = 8'h00;
            end
        endfunction

        // Data segments carry a payload drawn from seed; idles carry zeros
        static function link_segment make(input logic [15:0] sequence_number,
                                          input logic [7:0] kind,
                                          input int unsigned seed);
            link_segment segment;
            int unsigned state;
            segment = new();
            state = seed ^ {16'h5A5A, sequence_number};
            segment.bytes[0] = sequence_number[7:0];
            segment.bytes[1] = sequence_number[15:8];
            segment.bytes[2] = kind;
            if (!kind[0]) begin
                for (int index = 3; index < CRC_OFFSET; index++) begin
                    segment.bytes[index] = 8'(next_random(state));
                end
            end
            segment.seal();
            return segment;
        endfunction

        function void seal();
            logic [31:0] crc;
            crc = crc32_segment(bytes);
            for (int index = 0; index < 4; index++) begin
                bytes[CRC_OFFSET + index] = crc[8 * index +: 8];
            end
        endfunction

        function link_segment copy();
            link_segment other;
            other = new();
            other.bytes = bytes;
            return other;
        endfunction

        function logic [15:0] sequence_number();
            return {bytes[1], bytes[0]};
        endfunction

        function logic [7:0] kind();
            return bytes[2];
        endfunction

        function bit is_idle();
            return bytes[2][0];
        endfunction

        function bit crc_good();
            return segment_crc_good(bytes);
        endfunction

        // Ingress beat b holds bytes 16b to 16b + 15, byte 0 in bits 7:0
        function logic [127:0] beat(input int index);
            logic [127:0] value;
            for (int lane_byte = 0; lane_byte < 16; lane_byte++) begin
                value[8 * lane_byte +: 8] = bytes[16 * index + lane_byte];
            end
            return value;
        endfunction

        function void set_beat(input int index, input logic [127:0] value);
            for (int lane_byte = 0; lane_byte < 16; lane_byte++) begin
                bytes[16 * index + lane_byte] = value[8 * lane_byte +: 8];
            end
        endfunction

        // Data word w (0 to 207) as the decoder presents it on seg_data
        function logic [31:0] word(input int index);
            return {bytes[4 * index + 3], bytes[4 * index + 2], bytes[4 * index + 1], bytes[4 * index]};
        endfunction

        function void set_word(input int index, input logic [31:0] value);
            for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
                bytes[4 * index + lane_byte] = value[8 * lane_byte +: 8];
            end
        endfunction

        function void encode(input int index, output codeword_bytes_t codeword);
            logic [7:0] data [DATA_BYTES];
            for (int position = 0; position < DATA_BYTES; position++) begin
                data[position] = bytes[DATA_BYTES * index + position];
            end
            rs_encode(data, codeword);
        endfunction

        function bit equals(input link_segment other);
            return bytes == other.bytes;
        endfunction

        // First differing byte, or -1
        function int first_difference(input link_segment other);
            foreach (bytes[index]) begin
                if (bytes[index] != other.bytes[index]) begin
                    return index;
                end
            end
            return -1;
        endfunction
    endclass

    // New numbers follow N by 1 to 32767, modulo 2^16
    function automatic bit sequence_is_new(input logic [15:0] number, input logic [15:0] highest);
        logic [15:0] distance;
        distance = number - highest;
        return distance != 0 && distance < 16'h8000;
    endfunction

    // ========================================================================
    // Convolutional interleaver and deinterleaver
    // ========================================================================

    // Branch j delays by 4j own bytes in the interleaver and by 4(59 - j) in
    // the deinterleaver. Each entry holds a written bit, the flag and the
    // byte. Contents not written since reset leave as zero with written low.
    class conv_interleaver;
        bit         deinterleave;
        int         delay [BRANCHES];
        logic [9:0] ring [BRANCHES][BRANCH_STEP * (BRANCHES - 1)];
        int         pointer [BRANCHES];
        int         branch;

        function new(input bit deinterleave_mode);
            deinterleave = deinterleave_mode;
            for (int index = 0; index < BRANCHES; index++) begin
                delay[index] = BRANCH_STEP * (deinterleave ? (BRANCHES - 1 - index) : index);
            end
            reset();
        endfunction

        function void reset();
            for (int index = 0; index < BRANCHES; index++) begin
                pointer[index] = 0;
                for (int slot = 0; slot < BRANCH_STEP * (BRANCHES - 1); slot++) begin
                    ring[index][slot] = 10'h000;
                end
            end
            branch = 0;
        endfunction

        // Branch of the next byte, 0 to 59
        function void set_branch(input int value);
            branch = value % BRANCHES;
        endfunction

        function void push_byte(input logic [7:0] data,
                                input bit flag,
                                output logic [7:0] out_data,
                                output bit out_flag,
                                output bit out_written);
            logic [9:0] entry;
            entry = {1'b1, flag, data};
            if (delay[branch] != 0) begin
                logic [9:0] oldest;
                oldest = ring[branch][pointer[branch]];
                ring[branch][pointer[branch]] = entry;
                pointer[branch] = (pointer[branch] + 1 == delay[branch]) ? 0 : pointer[branch] + 1;
                entry = oldest;
            end
            out_written = entry[9];
            out_flag = entry[8];
            out_data = entry[7:0];
            branch = (branch + 1 == BRANCHES) ? 0 : branch + 1;
        endfunction

        // Byte k of a word is bits 8k + 7 to 8k
        function void push_word(input logic [31:0] data,
                                input logic [3:0] flags,
                                output logic [31:0] out_data,
                                output logic [3:0] out_flags,
                                output logic [3:0] out_written);
            logic [7:0] byte_out;
            bit flag_out;
            bit written_out;
            for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
                push_byte(data[8 * lane_byte +: 8], flags[lane_byte], byte_out, flag_out, written_out);
                out_data[8 * lane_byte +: 8] = byte_out;
                out_flags[lane_byte] = flag_out;
                out_written[lane_byte] = written_out;
            end
        endfunction
    endclass

    // ========================================================================
    // Lane transmitter
    // ========================================================================

    // Codewords queued with their erasure flags, sent back to back through an
    // interleaver. An empty queue sends an all-zero codeword, which is a
    // valid codeword, so the caller is warned by the underrun count.
    class lane_transmitter;
        conv_interleaver interleaver;
        codeword_bytes_t codeword_queue [$];
        codeword_flags_t flag_queue [$];
        codeword_bytes_t current;
        codeword_flags_t current_flags;
        int              word_index;
        longint          words_sent;
        int              underruns;

        function new();
            interleaver = new(1'b0);
            word_index = WORDS_PER_CODEWORD;
            words_sent = 0;
            underruns = 0;
        endfunction

        function void push_codeword(input codeword_bytes_t codeword, input codeword_flags_t flags);
            codeword_queue.push_back(codeword);
            flag_queue.push_back(flags);
        endfunction

        function void push_segment(input link_segment segment);
            codeword_bytes_t codeword;
            codeword_flags_t flags;
            clear_flags(flags);
            for (int index = 0; index < CODEWORDS_PER_SEGMENT; index++) begin
                segment.encode(index, codeword);
                push_codeword(codeword, flags);
            end
        endfunction

        function int queued_codewords();
            return codeword_queue.size();
        endfunction

        // One line word with its erasure flags
        function void next_word(output logic [31:0] data, output logic [3:0] flags);
            logic [31:0] stream_data;
            logic [3:0] stream_flags;
            logic [3:0] written;
            if (word_index == WORDS_PER_CODEWORD) begin
                if (codeword_queue.size() == 0) begin
                    foreach (current[position]) begin
                        current[position] = 8'h00;
                    end
                    clear_flags(current_flags);
                    underruns++;
                end else begin
                    // Copied and then deleted, because this simulator's
                    // pop_front of an unpacked array returns it in part
                    current = codeword_queue[0];
                    current_flags = flag_queue[0];
                    codeword_queue.delete(0);
                    flag_queue.delete(0);
                end
                word_index = 0;
            end
            for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
                stream_data[8 * lane_byte +: 8] = current[4 * word_index + lane_byte];
                stream_flags[lane_byte] = current_flags[4 * word_index + lane_byte];
            end
            interleaver.push_word(stream_data, stream_flags, data, flags, written);
            word_index++;
            words_sent++;
        endfunction
    endclass

    // ========================================================================
    // Lane receiver
    // ========================================================================

    // Deinterleaves line words and decodes each codeword as a decoder
    // should. A codeword that used a byte not written since reset is marked
    // incomplete.
    class lane_receiver;
        conv_interleaver deinterleaver;
        codeword_bytes_t received;
        codeword_flags_t flags;
        bit              complete;
        int              byte_index;
        longint          codewords;

        // Result of the last codeword
        codeword_bytes_t last_received;
        codeword_flags_t last_flags;
        codeword_bytes_t last_corrected;
        bit              last_complete;
        int              last_erasures;
        bit              last_correctable;
        bit              last_check_passed;

        function new();
            deinterleaver = new(1'b1);
            reset();
        endfunction

        function void reset();
            deinterleaver.reset();
            byte_index = 0;
            complete = 1'b1;
            codewords = 0;
        endfunction

        // Commutator phase: the branch that the next word's byte 0 meets
        function void set_branch(input int value);
            deinterleaver.set_branch(value);
        endfunction

        // Returns 1 when this word closed a codeword
        function bit push_word(input logic [31:0] data, input logic [3:0] erase);
            logic [31:0] out_data;
            logic [3:0] out_flags;
            logic [3:0] out_written;
            deinterleaver.push_word(data, erase, out_data, out_flags, out_written);
            for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
                received[byte_index] = out_data[8 * lane_byte +: 8];
                flags[byte_index] = out_flags[lane_byte];
                complete = complete && out_written[lane_byte];
                byte_index++;
            end
            if (byte_index < CODEWORD_BYTES) begin
                return 1'b0;
            end
            last_received = received;
            last_flags = flags;
            last_complete = complete;
            rs_decode(received, flags, last_corrected, last_erasures, last_correctable, last_check_passed);
            byte_index = 0;
            complete = 1'b1;
            codewords++;
            return 1'b1;
        endfunction

        function bit last_trusted();
            return last_correctable && last_check_passed && last_erasures < MAX_ERASURES;
        endfunction

        // Data word w (0 to 51) of the last codeword after correction
        function logic [31:0] last_word(input int index);
            return {last_corrected[4 * index + 3], last_corrected[4 * index + 2],
                    last_corrected[4 * index + 1], last_corrected[4 * index]};
        endfunction
    endclass

    // ========================================================================
    // Line channel
    // ========================================================================

    // Fixed delay, random byte erasures and fades on one lane. A fade flags
    // every byte and replaces it with noise. Words in the delay line before
    // the first input leave with valid low.
    class lane_channel;
        int unsigned state;
        int          delay_words;
        int          erasure_per_mille;
        longint      fade_start [$];
        longint      fade_length [$];
        longint      word_count;
        logic [36:0] delay_line [$];

        function new(input int unsigned seed, input int delay);
            state = seed;
            delay_words = delay;
            erasure_per_mille = 0;
            word_count = 0;
            for (int index = 0; index < delay; index++) begin
                delay_line.push_back(37'h0);
            end
        endfunction

        function void add_fade(input longint start_word, input longint length);
            fade_start.push_back(start_word);
            fade_length.push_back(length);
        endfunction

        function bit in_fade(input longint index);
            foreach (fade_start[entry]) begin
                if (index >= fade_start[entry] && index < fade_start[entry] + fade_length[entry]) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        // Input word index counts from the first call
        function void pass(input logic [31:0] data,
                           input logic [3:0] erase,
                           output logic [31:0] out_data,
                           output logic [3:0] out_erase,
                           output bit out_valid);
            logic [31:0] line_data;
            logic [3:0] line_erase;
            logic [36:0] oldest;
            line_data = data;
            line_erase = erase;
            if (in_fade(word_count)) begin
                line_data = next_random(state);
                line_erase = 4'hF;
            end else if (erasure_per_mille != 0) begin
                for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
                    if (random_below(state, 1000) < erasure_per_mille) begin
                        line_data[8 * lane_byte +: 8] = line_data[8 * lane_byte +: 8] ^ (8'(random_below(state, 255)) + 8'd1);
                        line_erase[lane_byte] = 1'b1;
                    end
                end
            end
            word_count++;
            delay_line.push_back({1'b1, line_erase, line_data});
            oldest = delay_line.pop_front();
            out_valid = oldest[36];
            out_erase = oldest[35:32];
            out_data = oldest[31:0];
        endfunction
    endclass

    // ========================================================================
    // Scoreboard of expected segments
    // ========================================================================

    class segment_scoreboard;
        link_segment expected [$];
        int          matched;
        int          mismatched;

        function new();
            matched = 0;
            mismatched = 0;
        endfunction

        function void push(input link_segment segment);
            expected.push_back(segment);
        endfunction

        function int size();
            return expected.size();
        endfunction

        function link_segment front();
            return expected[0];
        endfunction

        function link_segment pop_front();
            return expected.pop_front();
        endfunction

        // Index of the oldest expected segment with this number, or -1
        function int find(input logic [15:0] sequence_number);
            foreach (expected[index]) begin
                if (expected[index].sequence_number() == sequence_number) begin
                    return index;
                end
            end
            return -1;
        endfunction

        function link_segment take(input int index);
            link_segment segment;
            segment = expected[index];
            expected.delete(index);
            return segment;
        endfunction

        // Compares with the oldest expected segment and removes it
        function bit check_in_order(input link_segment seen, output string reason);
            link_segment wanted;
            int difference;
            if (expected.size() == 0) begin
                reason = $sformatf("segment %0d seen with none expected", seen.sequence_number());
                mismatched++;
                return 1'b0;
            end
            wanted = expected.pop_front();
            difference = wanted.first_difference(seen);
            if (difference >= 0) begin
                reason = $sformatf("segment %0d expected, %0d seen, first difference at byte %0d (%02h expected, %02h seen)",
                                   wanted.sequence_number(), seen.sequence_number(), difference,
                                   wanted.bytes[difference], seen.bytes[difference]);
                mismatched++;
                return 1'b0;
            end
            reason = "";
            matched++;
            return 1'b1;
        endfunction

        // Compares with the oldest expected segment of the same number
        function bit check_by_number(input link_segment seen, output string reason);
            int index;
            int difference;
            link_segment wanted;
            index = find(seen.sequence_number());
            if (index < 0) begin
                reason = $sformatf("segment %0d seen and not expected", seen.sequence_number());
                mismatched++;
                return 1'b0;
            end
            wanted = take(index);
            difference = wanted.first_difference(seen);
            if (difference >= 0) begin
                reason = $sformatf("segment %0d differs at byte %0d (%02h expected, %02h seen)",
                                   seen.sequence_number(), difference, wanted.bytes[difference], seen.bytes[difference]);
                mismatched++;
                return 1'b0;
            end
            reason = "";
            matched++;
            return 1'b1;
        endfunction
    endclass

endpackage
