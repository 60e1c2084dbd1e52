// Far-end interleaver of the upstream lines

package ima_far_end_pkg;

    import ima_model_pkg::config_i;
    import ima_model_pkg::config_d;
    import ima_model_pkg::config_q;
    import ima_model_pkg::config_enable;

    // Name the far end's modes
    localparam int LINE_OFF    = 0;
    localparam int LINE_RUN    = 1;
    localparam int LINE_SWITCH = 2;
    localparam int LINE_DRAIN  = 3;

    // Name the deliberate faults
    localparam int BREAK_NONE   = 0;
    localparam int BREAK_FILLER = 1;
    localparam int BREAK_ORDER  = 2;

    localparam longint NO_END = longint'(1) << 60;

    function automatic longint wrap(longint value, longint base);
        longint rest;
        rest = value % base;
        return rest < 0 ? rest + base : rest;
    endfunction

    // Check that the codeword bytes of every line reach us_out in order
    class ima_line_check;
        int tag;

        // Hold {life, delivery slot, byte} for each codeword byte not yet delivered
        int life_of[$];
        longint due_of[$];
        int byte_of[$];

        // Count the start-up outputs of each life, before its first codeword byte
        int startup_left[int];
        int output_life;
        int newest_life;
        int ignore_left;
        int delivered;
        int errors;
        string first_error;

        function new(int tag);
            this.tag = tag;
            errors = 0;
            delivered = 0;
            clear();
        endfunction

        function void clear();
            life_of.delete();
            due_of.delete();
            byte_of.delete();
            startup_left.delete();
            output_life = 0;
            newest_life = -1;
            ignore_left = 0;
        endfunction

        function void error(string text);
            errors++;
            if (errors == 1)
                first_error = text;
            if (errors <= 10)
                $display("ERROR line %0d: %s", tag, text);
        endfunction

        // Skip the first span outputs of a life, which carry bytes from before its start
        function void new_life(longint startup);
            newest_life++;
            startup_left[newest_life] = int'(startup);
        endfunction

        function void expect_byte(longint due, int value);
            life_of.push_back(newest_life);
            due_of.push_back(due);
            byte_of.push_back(value);
        endfunction

        // Take one us_out transfer of this line
        function void take(int value, longint cycle);
            if (ignore_left > 0) begin
                ignore_left--;
                return;
            end
            forever begin
                if (startup_left.exists(output_life) && startup_left[output_life] > 0) begin
                    startup_left[output_life]--;
                    return;
                end
                if (life_of.size() > 0 && life_of[0] == output_life) begin
                    if (byte_of[0] != value)
                        error($sformatf("cycle %0d: codeword byte %0d of life %0d is 0x%02x at us_out, sent 0x%02x",
                                        cycle, delivered, output_life, value, byte_of[0]));
                    void'(life_of.pop_front());
                    void'(due_of.pop_front());
                    void'(byte_of.pop_front());
                    delivered++;
                    return;
                end
                if (output_life >= newest_life) begin
                    error($sformatf("cycle %0d: 0x%02x at us_out with no codeword byte due", cycle, value));
                    return;
                end
                output_life++;
            end
        endfunction

        // Check at the end that every byte due by the last slot has left
        function void final_check(longint slots);
            for (int index = 0; index < life_of.size(); index++) begin
                if (life_of[index] < newest_life) begin
                    error($sformatf("codeword byte of an earlier life (0x%02x, due in its slot %0d) never left",
                                    byte_of[index], due_of[index]));
                    return;
                end
                if (due_of[index] < slots) begin
                    error($sformatf("codeword byte 0x%02x due in slot %0d never left, %0d slots sent",
                                    byte_of[index], due_of[index], slots));
                    return;
                end
            end
        endfunction
    endclass

    // Interleave one upstream path as G.993.2 does: byte j of a block is delayed by (D - 1) * j slots
    class ima_far_end;
        int tag;
        int mode;
        int fault;
        ima_line_check check;

        // Hold the configuration and the slot count of the life
        bit [31:0] config_now;
        bit [31:0] config_next;
        int i;
        int inverse;
        longint slot;
        int position;

        // Keep one depth a map, from its first input slot on
        longint map_start[$];
        int map_depth[$];
        longint old_end;
        longint drain_start;
        longint drain_end;

        // Hold sent bytes by departure slot
        int line_byte[longint];
        int swapped;

        function new(int tag);
            this.tag = tag;
            check = new(tag);
            fault = BREAK_NONE;
            mode = LINE_OFF;
            swapped = 0;
        endfunction

        function longint span(int depth);
            return longint'(depth - 1) * (i - 1);
        endfunction

        function bit running();
            return mode != LINE_OFF;
        endfunction

        // Start a configuration from empty
        function void start(bit [31:0] value);
            config_now = value;
            i = config_i(value);
            slot = 0;
            position = 0;
            line_byte.delete();
            map_start.delete();
            map_depth.delete();
            map_start.push_back(-NO_END);
            map_depth.push_back(config_d(value));
            inverse = 0;
            for (int f = 0; f < i; f++)
                if ((longint'(f) * config_d(value)) % i == 1 % i)
                    inverse = f;
            mode = config_enable(value) ? LINE_RUN : LINE_OFF;
            if (mode != LINE_OFF)
                check.new_life(span(config_d(value)));
        endfunction

        function void stop(int outputs_in_flight);
            mode = LINE_OFF;
            check.clear();
            check.ignore_left = outputs_in_flight;
        endfunction

        // Change depth at the codeword boundary: a rise of D at the same I and remainder is seamless
        function string change(bit [31:0] value);
            int depth_old;
            int depth_new;
            if (position != 0)
                return $sformatf("far end %0d changes depth in position %0d of its codeword", tag, position);
            depth_old = config_d(config_now);
            depth_new = config_d(value);
            if (config_enable(value) && config_i(value) == i && depth_new >= depth_old && depth_new % i == depth_old % i) begin
                map_start.push_back(slot);
                map_depth.push_back(depth_new);
                old_end = slot + span(depth_old);
                config_now = value;
                mode = LINE_SWITCH;
                return "";
            end

            // Stop the source and send the stored bytes for span_old slots
            config_next = value;
            mode = LINE_DRAIN;
            drain_start = slot;
            drain_end = slot + span(depth_old);
            if (drain_end == drain_start)
                start(config_next);
            return "";
        endfunction

        function longint map_end(int index);
            if (index + 1 < map_start.size())
                return map_start[index + 1];
            if (mode == LINE_DRAIN)
                return drain_start;
            return NO_END;
        endfunction

        // Give the line byte of the next slot
        function int next_byte(output string fault_text);
            int value;
            int source;
            int newest;
            int branch;
            longint delay;
            longint arrival;
            bit found;
            fault_text = "";
            value = $urandom_range(255);
            if (mode == LINE_OFF)
                return value;
            newest = map_depth.size() - 1;

            // Take the next codeword byte, except in a drain
            if (mode != LINE_DRAIN) begin
                source = $urandom_range(255);
                delay = longint'(map_depth[newest] - 1) * wrap(slot, i);
                check.expect_byte(slot + span(map_depth[newest]), source);
                if (fault == BREAK_ORDER && swapped == 0 && check.byte_of.size() >= 2 && slot > 3 * i
                    && check.byte_of[check.byte_of.size() - 2] != source) begin
                    check.byte_of[check.byte_of.size() - 1] = check.byte_of[check.byte_of.size() - 2];
                    check.byte_of[check.byte_of.size() - 2] = source;
                    swapped = 1;
                end
                if (delay > 0)
                    line_byte[slot + delay] = source;
            end

            // Send the byte due in this slot, else a filler. A byte due from before the start comes
            // from the interleaver's memory at power-up, here the random value.
            found = 0;
            branch = int'(wrap(slot * inverse, i));
            for (int index = newest; index >= 0 && !found; index--) begin
                arrival = slot - longint'(map_depth[index] - 1) * branch;
                if (arrival >= map_start[index] && arrival < map_end(index)) begin
                    found = 1;
                    if (arrival == slot)
                        value = source;
                    else if (line_byte.exists(slot)) begin
                        value = line_byte[slot];
                        line_byte.delete(slot);
                    end else if (arrival >= 0)
                        fault_text = $sformatf("far end %0d: the byte of slot %0d is lost", tag, arrival);
                end
            end

            // Drop the filler slots, as a far end without the interface's rule would
            if (!found && fault == BREAK_FILLER && mode == LINE_SWITCH) begin
                advance();
                return next_byte(fault_text);
            end
            advance();
            return value;
        endfunction

        function void advance();
            slot++;
            if (mode != LINE_DRAIN) begin
                position++;
                if (position >= config_q(config_now) * i)
                    position = 0;
            end
            if (mode == LINE_SWITCH && slot >= old_end) begin
                mode = LINE_RUN;
                while (map_start.size() > 1) begin
                    void'(map_start.pop_front());
                    void'(map_depth.pop_front());
                end
            end
            if (mode == LINE_DRAIN && slot >= drain_end)
                start(config_next);
        endfunction
    endclass

endpackage
