// Dundalk-IMA reference model

package ima_model_pkg;

    // Name the path states
    localparam int STATE_IDLE   = 0;
    localparam int STATE_RUN    = 1;
    localparam int STATE_WAIT   = 2;
    localparam int STATE_SWITCH = 3;
    localparam int STATE_DRAIN  = 4;

    // Name the commands
    localparam int OP_ALLOC   = 1;
    localparam int OP_RELEASE = 2;
    localparam int OP_COMMIT  = 3;
    localparam int OP_DISCARD = 4;

    // Name the command results
    localparam int RESULT_DONE       = 0;
    localparam int RESULT_REFUSED    = 1;
    localparam int RESULT_BAD_CONFIG = 2;
    localparam int RESULT_BAD_MASKS  = 3;
    localparam int RESULT_NO_PAGES   = 4;
    localparam int RESULT_BAD_ACCESS = 5;

    // Name the slot outcomes
    localparam int SLOT_DROPPED = 0;
    localparam int SLOT_BUBBLE  = 1;
    localparam int SLOT_BYTE    = 2;
    localparam int SLOT_FILL    = 3;

    // Name the events of the far end
    localparam int LINE_START  = 0;
    localparam int LINE_CHANGE = 1;
    localparam int LINE_STOP   = 2;

    // Name the page states
    localparam int PAGE_FREE    = 0;
    localparam int PAGE_PENDING = 1;
    localparam int PAGE_ACTIVE  = 2;
    localparam int PAGE_OLD     = 3;

    // Size the pool
    localparam int POOL_PAGES     = 128;
    localparam int BANK_PAGES     = 16;
    localparam int PAGE_BYTES     = 1024;

    // Map the registers
    localparam int ADDRESS_ID        = 'h000;
    localparam int ADDRESS_BANK_DIR  = 'h004;
    localparam int ADDRESS_FREE_LO   = 'h008;
    localparam int ADDRESS_FREE_HI   = 'h00C;
    localparam int ADDRESS_DROP_DS   = 'h010;
    localparam int ADDRESS_DROP_US   = 'h014;
    localparam int ADDRESS_RESULT    = 'h018;
    localparam int ADDRESS_PATHS     = 'h200;
    localparam int ADDRESS_DISCARDED = 'h400;
    localparam bit [31:0] ID_VALUE   = 32'h494D_4101;

    function automatic int address_pcfg(int number);
        return ADDRESS_PATHS + 16 * number;
    endfunction

    function automatic int address_acfg(int number);
        return ADDRESS_PATHS + 16 * number + 4;
    endfunction

    function automatic int address_cmd(int number);
        return ADDRESS_PATHS + 16 * number + 8;
    endfunction

    function automatic int address_status(int number);
        return ADDRESS_PATHS + 16 * number + 12;
    endfunction

    function automatic int address_discarded(int number);
        return ADDRESS_DISCARDED + 4 * number;
    endfunction

    // Pack and unpack configurations
    function automatic int config_i(bit [31:0] value);
        return int'(value[7:0]);
    endfunction

    function automatic int config_d(bit [31:0] value);
        return int'(value[20:8]);
    endfunction

    function automatic int config_q(bit [31:0] value);
        return int'(value[28:21]);
    endfunction

    function automatic bit config_enable(bit [31:0] value);
        return value[31];
    endfunction

    function automatic bit [31:0] make_config(int i, int d, int q, bit enable);
        bit [31:0] value;
        value = 32'd0;
        value[7:0] = i[7:0];
        value[20:8] = d[12:0];
        value[28:21] = q[7:0];
        value[31] = enable;
        return value;
    endfunction

    function automatic bit [31:0] make_command(int operation, bit [7:0] even_mask, bit [7:0] odd_mask);
        bit [31:0] value;
        value = 32'd0;
        value[2:0] = operation[2:0];
        value[15:8] = even_mask;
        value[23:16] = odd_mask;
        return value;
    endfunction

    function automatic string config_text(bit [31:0] value);
        return $sformatf("I=%0d D=%0d Q=%0d EN=%0d", config_i(value), config_d(value), config_q(value), config_enable(value));
    endfunction

    function automatic string state_name(int state);
        case (state)
            STATE_IDLE:   return "IDLE";
            STATE_RUN:    return "RUN";
            STATE_WAIT:   return "WAIT";
            STATE_SWITCH: return "SWITCH";
            STATE_DRAIN:  return "DRAIN";
            default:      return "?";
        endcase
    endfunction

    function automatic int common_divisor(int first, int second);
        int rest;
        while (second != 0) begin
            rest = first % second;
            first = second;
            second = rest;
        end
        return first;
    endfunction

    // Take odd depths co-prime with I, and every depth when I = 1
    function automatic bit depth_legal(int i, int d);
        if (i < 1 || i > 255 || d < 1 || d > 4096)
            return 0;
        if (i == 1)
            return 1;
        return d % 2 == 1 && common_divisor(d, i) == 1;
    endfunction

    // Take any D in range for a map that stores nothing
    function automatic bit config_in_range(bit [31:0] value);
        int i;
        int d;
        i = config_i(value);
        d = config_d(value);
        if (config_q(value) < 1 || i < 1 || d < 1 || d > 4096)
            return 0;
        if (!config_enable(value))
            return 1;
        return depth_legal(i, d);
    endfunction

    // Accept the same I with a D not lower and of the same remainder, both enabled
    function automatic bit is_seamless(bit [31:0] active, bit [31:0] next);
        return config_enable(active) && config_enable(next) && config_i(active) == config_i(next)
            && config_d(next) >= config_d(active) && config_d(next) % config_i(next) == config_d(active) % config_i(active);
    endfunction

    function automatic longint span_of(bit [31:0] value);
        return longint'(config_d(value) - 1) * longint'(config_i(value) - 1);
    endfunction

    // Find D^-1 mod I
    function automatic int depth_inverse(int i, int d);
        for (int f = 0; f < i; f++)
            if ((longint'(f) * d) % i == 1 % i)
                return f;
        return 0;
    endfunction

    function automatic longint modulo(longint value, longint base);
        longint rest;
        rest = value % base;
        return rest < 0 ? rest + base : rest;
    endfunction

    // Size the even and odd parts
    function automatic void space_bytes(bit [31:0] value, output int even_bytes, output int odd_bytes);
        int i;
        int d;
        i = config_i(value);
        d = config_d(value);
        even_bytes = 0;
        odd_bytes = 0;
        if (!config_enable(value) || d <= 1 || i <= 1)
            return;
        odd_bytes = (i / 2) * ((d + 1) / 2);
        even_bytes = ((i - 1) / 2) * ((d + 1) / 2);
    endfunction

    function automatic void page_needs(bit [31:0] value, output int even_pages, output int odd_pages);
        int even_bytes;
        int odd_bytes;
        space_bytes(value, even_bytes, odd_bytes);
        even_pages = (even_bytes + PAGE_BYTES - 1) / PAGE_BYTES;
        odd_pages = (odd_bytes + PAGE_BYTES - 1) / PAGE_BYTES;
    endfunction

    // Count bytes until the longest branch sends a real byte
    function automatic int bytes_to_fill(bit [31:0] value);
        return int'(span_of(value)) + config_i(value);
    endfunction

    // Wrap each queue in a class, because Verilator loses pushes to an unpacked array of queues
    class ima_queue;
        longint items[$];

        function void push(longint value);
            items.push_back(value);
        endfunction

        function longint pop();
            return items.pop_front();
        endfunction

        function longint head();
            return items[0];
        endfunction

        function int size();
            return items.size();
        endfunction

        function void clear();
            items.delete();
        endfunction
    endclass

    // Mark the start of the first map of a life
    localparam longint LIFE_START = -(longint'(1) << 40);

    class ima_path;
        int direction;
        int tag;
        int number;
        int state;
        bit [31:0] pcfg;
        bit [31:0] acfg;
        bit [31:0] next_config;
        bit pending;
        int discarded;
        longint changed_at;

        // Track the stream position
        longint slot;
        int position;
        int accepted;
        int inverse;

        // Keep one map a depth, each from its first slot on
        longint map_start[$];
        int map_depth[$];

        // Record the seamless switch
        bit switch_on;
        bit old_live;
        longint switch_start;
        longint old_end;
        longint switch_end;

        // Record the drain
        longint drain_start;
        longint drain_end;
        int drain_slots[$];

        // Hold stored bytes by departure slot
        int stored_byte[longint];
        bit real_seen[255];

        function new(int direction, int tag);
            this.direction = direction;
            this.tag = tag;
            this.number = 16 * direction + tag;
            reset();
        endfunction

        function void reset();
            state = STATE_IDLE;
            changed_at = 0;
            pcfg = 0;
            acfg = 0;
            next_config = 0;
            pending = 0;
            discarded = 0;
            drain_slots.delete();
            clear_stream();
        endfunction

        function void clear_stream();
            slot = 0;
            position = 0;
            accepted = 0;
            switch_on = 0;
            old_live = 0;
            switch_start = 0;
            old_end = 0;
            switch_end = 0;
            drain_start = 0;
            drain_end = 0;
            map_start.delete();
            map_depth.delete();
            map_start.push_back(LIFE_START);
            map_depth.push_back(config_d(acfg) > 0 ? config_d(acfg) : 1);
            inverse = depth_inverse(block_length(), map_depth[0]);
            for (int j = 0; j < 255; j++)
                real_seen[j] = 0;
            stored_byte.delete();
        endfunction

        function int block_length();
            return config_i(acfg) > 0 ? config_i(acfg) : 1;
        endfunction

        function int stored();
            return stored_byte.num();
        endfunction

        function int stored_index(int j);
            return (direction == 0) ? j : block_length() - 1 - j;
        endfunction

        function longint map_span(int index);
            return longint'(map_depth[index] - 1) * (block_length() - 1);
        endfunction

        // Give the first slot after a map's own bytes
        function longint map_end(int index);
            if (index + 1 < map_start.size())
                return map_start[index + 1];
            if (state == STATE_DRAIN)
                return drain_start;
            return longint'(1) << 60;
        endfunction

        function int drain_bytes();
            int count;
            count = 0;
            foreach (drain_slots[index])
                if (drain_slots[index] >= 0)
                    count++;
            return count;
        endfunction

        // Check that every delayed branch sent a real byte
        function bit all_branches_real();
            for (int j = 0; j < block_length(); j++)
                if ((map_depth[map_depth.size() - 1] - 1) * stored_index(j) > 0 && !real_seen[j])
                    return 0;
            return 1;
        endfunction

        // Find the map of the byte that departs in slot t, and that byte's arrival slot and branch
        function int departing(longint t, output longint arrival, output int branch);
            int i;
            longint original;
            i = block_length();
            arrival = 0;
            branch = 0;
            for (int index = map_start.size() - 1; index >= 0; index--) begin
                if (direction == 0) begin
                    branch = int'(modulo(t * inverse, i));
                    arrival = t - longint'(map_depth[index] - 1) * branch;
                    if (arrival >= map_start[index] && arrival < map_end(index))
                        return index;
                end else begin
                    original = t - map_span(index);
                    if (original >= map_start[index] && original < map_end(index)) begin
                        branch = int'(modulo(original, i));
                        arrival = original + longint'(map_depth[index] - 1) * branch;
                        return index;
                    end
                end
            end
            return -1;
        endfunction

        // Find the map of the byte that arrives in slot t, and its delay. Upstream bytes that no map
        // sent are the far end's fillers.
        function int arriving(longint t, output longint delay);
            int i;
            int branch;
            longint original;
            i = block_length();
            delay = 0;
            if (direction == 0) begin
                delay = longint'(map_depth[map_depth.size() - 1] - 1) * int'(modulo(t, i));
                return map_depth.size() - 1;
            end
            branch = int'(modulo(t * inverse, i));
            for (int index = map_start.size() - 1; index >= 0; index--) begin
                delay = longint'(map_depth[index] - 1) * (i - 1 - branch);
                original = t + delay - map_span(index);
                if (original >= map_start[index] && original < map_end(index))
                    return index;
            end
            return -1;
        endfunction

        // Store an input byte and produce its output slot
        function int slot_step(int data, output int value, output string fault);
            longint t;
            longint arrival;
            longint delay;
            int branch;
            int source;
            int target;
            int kind;
            t = slot;
            value = 0;
            fault = "";

            // Store the arriving byte
            target = arriving(t, delay);
            if (target >= 0 && delay > 0) begin
                if (stored_byte.exists(t + delay))
                    fault = $sformatf("path %0d slot %0d: two bytes depart in slot %0d", number, t, t + delay);
                stored_byte[t + delay] = data & 255;
            end

            // Find the departing byte
            source = departing(t, arrival, branch);
            if (source < 0) begin
                kind = SLOT_BUBBLE;
            end else if (arrival == t) begin
                kind = SLOT_BYTE;
                value = data & 255;
                if (target != source)
                    fault = $sformatf("path %0d slot %0d: the byte with no delay belongs to another map", number, t);
            end else if (arrival < 0) begin
                kind = SLOT_FILL;
            end else if (!stored_byte.exists(t)) begin
                fault = $sformatf("path %0d slot %0d: the byte that arrived in slot %0d is not stored", number, t, arrival);
                kind = SLOT_BUBBLE;
            end else begin
                value = stored_byte[t];
                stored_byte.delete(t);
                kind = SLOT_BYTE;
                if (state != STATE_DRAIN)
                    real_seen[branch] = 1;
            end
            slot++;
            return kind;
        endfunction

        // Turn the stored bytes into downstream drain slots, a bubble where no byte is due
        function void make_drain_slots();
            longint last;
            drain_slots.delete();
            if (stored_byte.num() == 0)
                return;
            void'(stored_byte.last(last));
            for (longint t = slot; t <= last; t++)
                drain_slots.push_back(stored_byte.exists(t) ? stored_byte[t] : -1);
            stored_byte.delete();
        endfunction
    endclass

    class ima_model;
        ima_path paths[32];
        int page_state[POOL_PAGES];
        int page_path[POOL_PAGES];
        int page_parity[POOL_PAGES];
        bit [7:0] bank_direction;
        int drops[2];
        int result_code;
        int result_path;
        bit result_known;
        bit result_path_known;
        int drain_events[$];
        int line_number[$];
        int line_kind[$];
        bit [31:0] line_config[$];
        int faults;
        string last_fault;
        longint now;

        function new();
            now = 0;
            for (int number = 0; number < 32; number++)
                paths[number] = new(number / 16, number % 16);
            faults = 0;
            reset();
        endfunction

        function void reset();
            foreach (paths[number])
                paths[number].reset();
            for (int page = 0; page < POOL_PAGES; page++) begin
                page_state[page] = PAGE_FREE;
                page_path[page] = 0;
                page_parity[page] = 0;
            end
            bank_direction = 8'hF0;
            drops[0] = 0;
            drops[1] = 0;
            result_code = 0;
            result_path = 0;
            result_known = 1;
            result_path_known = 1;
            drain_events.delete();
            line_number.delete();
            line_kind.delete();
            line_config.delete();
        endfunction

        // Tell the far end of an upstream path what its line does
        function void line_event(ima_path path, int kind, bit [31:0] value);
            if (path.direction == 0)
                return;
            line_number.push_back(path.number);
            line_kind.push_back(kind);
            line_config.push_back(value);
        endfunction

        function void enter(ima_path path, int state);
            path.state = state;
            path.changed_at = now;
        endfunction

        // Tell whether STATUS has settled
        function bit steady(int number, longint cycles);
            return paths[number].state != STATE_SWITCH && paths[number].state != STATE_WAIT
                && paths[number].state != STATE_DRAIN && now - paths[number].changed_at > cycles;
        endfunction

        function void fault(string text);
            faults++;
            last_fault = text;
            $display("MODEL FAULT: %s", text);
        endfunction

        // Move and count pages
        function void move_pages(int number, int from, int to);
            for (int page = 0; page < POOL_PAGES; page++)
                if (page_state[page] == from && page_path[page] == number && from != PAGE_FREE)
                    page_state[page] = to;
        endfunction

        function int free_in_bank(int bank);
            int count;
            count = 0;
            for (int page = bank * BANK_PAGES; page < (bank + 1) * BANK_PAGES; page++)
                if (page_state[page] == PAGE_FREE)
                    count++;
            return count;
        endfunction

        function bit [31:0] free_word(int first_bank);
            bit [31:0] value;
            value = 0;
            for (int bank = 0; bank < 4; bank++)
                value[8 * bank +: 8] = free_in_bank(first_bank + bank);
            return value;
        endfunction

        function bit [7:0] map_banks(int number, int state, int parity);
            bit [7:0] banks;
            banks = 0;
            for (int page = 0; page < POOL_PAGES; page++)
                if (page_state[page] == state && page_path[page] == number && page_parity[page] == parity)
                    banks[page / BANK_PAGES] = 1;
            return banks;
        endfunction

        function bit [7:0] direction_banks(int direction);
            return direction ? bank_direction : ~bank_direction;
        endfunction

        // Find old maps of a direction
        function bit old_maps_in(int direction);
            for (int tag = 0; tag < 16; tag++)
                if (paths[16 * direction + tag].old_live || paths[16 * direction + tag].state == STATE_DRAIN)
                    return 1;
            return 0;
        endfunction

        // Refuse to move a bank that holds a page that is not free
        function bit owner_change_blocked(bit [7:0] value);
            for (int bank = 0; bank < 8; bank++)
                if (value[bank] != bank_direction[bank] && free_in_bank(bank) != BANK_PAGES)
                    return 1;
            return 0;
        endfunction

        function int free_pages_in(bit [7:0] banks);
            int count;
            count = 0;
            for (int bank = 0; bank < 8; bank++)
                if (banks[bank])
                    count += free_in_bank(bank);
            return count;
        endfunction

        // Run the commands
        function int alloc(int number, bit [7:0] even_mask, bit [7:0] odd_mask);
            ima_path path;
            int even_pages;
            int odd_pages;
            bit [7:0] allowed;
            bit [7:0] active_even;
            bit [7:0] active_odd;
            path = paths[number];
            if (path.state == STATE_DRAIN || path.state == STATE_WAIT || path.pending)
                return RESULT_REFUSED;
            if (!config_in_range(path.pcfg))
                return RESULT_BAD_CONFIG;
            page_needs(path.pcfg, even_pages, odd_pages);
            if (even_pages == 0 && odd_pages == 0) begin
                path.pending = 1;
                return RESULT_DONE;
            end
            allowed = direction_banks(path.direction);
            if ((even_mask & odd_mask) != 0 || ((even_mask | odd_mask) & ~allowed) != 0)
                return RESULT_BAD_MASKS;
            if (is_seamless(path.acfg, path.pcfg) && (path.state == STATE_RUN || path.state == STATE_SWITCH)) begin
                active_even = map_banks(number, PAGE_ACTIVE, 0);
                active_odd = map_banks(number, PAGE_ACTIVE, 1);
                if ((even_mask & active_odd) != 0 || (odd_mask & active_even) != 0)
                    return RESULT_BAD_MASKS;
            end
            if (free_pages_in(even_mask) < even_pages || free_pages_in(odd_mask) < odd_pages)
                return RESULT_NO_PAGES;
            claim(number, even_mask, 0, even_pages);
            claim(number, odd_mask, 1, odd_pages);
            path.pending = 1;
            return RESULT_DONE;
        endfunction

        function void claim(int number, bit [7:0] mask, int parity, int count);
            for (int page = 0; page < POOL_PAGES && count > 0; page++)
                if (mask[page / BANK_PAGES] && page_state[page] == PAGE_FREE) begin
                    page_state[page] = PAGE_PENDING;
                    page_path[page] = number;
                    page_parity[page] = parity;
                    count--;
                end
        endfunction

        function int release_map(int number);
            ima_path path;
            path = paths[number];
            if (path.state == STATE_WAIT || path.state == STATE_DRAIN || !path.pending)
                return RESULT_REFUSED;
            move_pages(number, PAGE_PENDING, PAGE_FREE);
            path.pending = 0;
            return RESULT_DONE;
        endfunction

        function int commit(int number);
            ima_path path;
            path = paths[number];
            if (!((path.state == STATE_IDLE || path.state == STATE_RUN) && path.pending))
                return RESULT_REFUSED;
            path.next_config = path.pcfg;
            if (path.state == STATE_IDLE) begin
                start_life(path);
                line_event(path, LINE_START, path.acfg);
            end else begin
                enter(path, STATE_WAIT);
                if (path.position == 0)
                    boundary(path);
            end
            return RESULT_DONE;
        endfunction

        function int discard(int number);
            ima_path path;
            path = paths[number];
            if (path.state == STATE_IDLE)
                return RESULT_REFUSED;
            path.discarded = path.stored() + path.drain_bytes();
            move_pages(number, PAGE_ACTIVE, PAGE_FREE);
            move_pages(number, PAGE_OLD, PAGE_FREE);
            path.drain_slots.delete();
            path.clear_stream();
            path.acfg = 0;
            enter(path, STATE_IDLE);
            line_event(path, LINE_STOP, 0);
            return RESULT_DONE;
        endfunction

        // Activate the pending map and start empty
        function void start_life(ima_path path);
            move_pages(path.number, PAGE_ACTIVE, PAGE_FREE);
            move_pages(path.number, PAGE_OLD, PAGE_FREE);
            move_pages(path.number, PAGE_PENDING, PAGE_ACTIVE);
            path.pending = 0;
            path.acfg = path.next_config;
            path.drain_slots.delete();
            path.clear_stream();
            enter(path, config_enable(path.acfg) ? STATE_RUN : STATE_IDLE);
        endfunction

        // Apply the codeword boundary
        function void boundary(ima_path path);
            longint span_old;
            span_old = span_of(path.acfg);
            line_event(path, LINE_CHANGE, path.next_config);
            if (is_seamless(path.acfg, path.next_config)) begin
                move_pages(path.number, PAGE_ACTIVE, PAGE_OLD);
                move_pages(path.number, PAGE_PENDING, PAGE_ACTIVE);
                path.pending = 0;
                path.switch_start = path.slot;
                path.old_end = path.slot + span_old;
                path.switch_end = path.slot + span_of(path.next_config);
                path.switch_on = path.switch_end > path.slot;
                path.map_start.push_back(path.slot);
                path.map_depth.push_back(config_d(path.next_config));
                path.acfg = path.next_config;
                path.position = 0;
                path.old_live = 1;
                enter(path, STATE_SWITCH);
                end_old_map(path);
            end else begin
                move_pages(path.number, PAGE_ACTIVE, PAGE_OLD);
                enter(path, STATE_DRAIN);
                path.drain_start = path.slot;
                path.drain_end = path.slot + span_old;
                if (path.direction == 0) begin
                    path.make_drain_slots();
                    drain_events.push_back(path.number);
                end else if (span_old == 0) begin
                    start_life(path);
                end
            end
        endfunction

        // Free the old map once its last byte has left
        function void end_old_map(ima_path path);
            if (path.old_live && path.slot >= path.old_end) begin
                move_pages(path.number, PAGE_OLD, PAGE_FREE);
                path.old_live = 0;
                path.changed_at = now;
                while (path.map_start.size() > 1) begin
                    void'(path.map_start.pop_front());
                    void'(path.map_depth.pop_front());
                end
                if (path.state == STATE_SWITCH)
                    enter(path, STATE_RUN);
            end
            if (path.switch_on && path.slot >= path.switch_end)
                path.switch_on = 0;
        endfunction

        // Finish a downstream drain and restart
        function void finish_drain(int number);
            if (paths[number].state != STATE_DRAIN) begin
                fault($sformatf("path %0d finished a drain in state %s", number, state_name(paths[number].state)));
                return;
            end
            start_life(paths[number]);
        endfunction

        // Take an input byte
        function int input_byte(int direction, int tag, int data, output int value);
            ima_path path;
            int kind;
            string text;
            path = paths[16 * direction + tag];
            value = 0;
            if (path.state == STATE_IDLE || (path.state == STATE_DRAIN && direction == 0)) begin
                if (drops[direction] < 65535)
                    drops[direction]++;
                return SLOT_DROPPED;
            end
            kind = path.slot_step(data, value, text);
            if (text != "")
                fault(text);
            path.accepted++;

            // End the far end's drain after span_old slots
            if (path.state == STATE_DRAIN) begin
                if (path.slot >= path.drain_end)
                    start_life(path);
                return kind;
            end

            // Count the codeword
            path.position++;
            if (path.position >= config_q(path.acfg) * config_i(path.acfg))
                path.position = 0;
            end_old_map(path);
            if (path.state == STATE_WAIT && path.position == 0)
                boundary(path);
            return kind;
        endfunction

        function bit [31:0] status(int number);
            ima_path path;
            bit [31:0] value;
            path = paths[number];
            value = 0;
            value[2:0] = path.state[2:0];
            value[3] = path.pending;
            value[4] = path.stored() == 0 && path.drain_bytes() == 0;
            return value;
        endfunction

        function void set_result(int code, int number, bit path_known);
            result_code = code;
            result_path = number;
            result_known = 1;
            result_path_known = path_known;
        endfunction

        // Apply one register access and return the expected pslverr
        function bit access(bit write, int address, bit [31:0] data, output bit [31:0] value);
            int number;
            int code;
            value = 0;
            if (address[1:0] != 0) begin
                result_known = 0;
                return 1;
            end
            if (address >= ADDRESS_PATHS && address < ADDRESS_PATHS + 16 * 32) begin
                number = (address - ADDRESS_PATHS) / 16;
                case ((address / 4) % 4)
                    0: begin
                        value = paths[number].pcfg;
                        if (write && paths[number].pending) begin
                            set_result(RESULT_REFUSED, number, 1);
                            return 1;
                        end
                        if (write)
                            paths[number].pcfg = data & 32'h9FFF_FFFF;
                        return 0;
                    end
                    1: begin
                        value = paths[number].acfg;
                        if (write) begin
                            set_result(RESULT_BAD_ACCESS, number, 0);
                            return 1;
                        end
                        return 0;
                    end
                    2: begin
                        if (!write)
                            return 0;
                        code = command(number, data);
                        set_result(code, number, 1);
                        return code != RESULT_DONE;
                    end
                    default: begin
                        value = status(number);
                        if (write) begin
                            set_result(RESULT_BAD_ACCESS, number, 0);
                            return 1;
                        end
                        return 0;
                    end
                endcase
            end
            if (address >= ADDRESS_DISCARDED && address < ADDRESS_DISCARDED + 4 * 32) begin
                value = paths[(address - ADDRESS_DISCARDED) / 4].discarded;
                if (write) begin
                    set_result(RESULT_BAD_ACCESS, 0, 0);
                    return 1;
                end
                return 0;
            end
            case (address)
                ADDRESS_ID:        value = ID_VALUE;
                ADDRESS_BANK_DIR:  value = {24'd0, bank_direction};
                ADDRESS_FREE_LO:   value = free_word(0);
                ADDRESS_FREE_HI:   value = free_word(4);
                ADDRESS_DROP_DS:   value = drops[0];
                ADDRESS_DROP_US:   value = drops[1];
                ADDRESS_RESULT:    value = {19'd0, result_path[4:0], 5'd0, result_code[2:0]};
                default: begin
                    set_result(RESULT_BAD_ACCESS, 0, 0);
                    return 1;
                end
            endcase
            if (!write)
                return 0;
            case (address)
                ADDRESS_BANK_DIR: begin
                    if (owner_change_blocked(data[7:0])) begin
                        set_result(RESULT_REFUSED, 0, 0);
                        return 1;
                    end
                    bank_direction = data[7:0];
                    return 0;
                end
                ADDRESS_DROP_DS: begin
                    drops[0] = 0;
                    return 0;
                end
                ADDRESS_DROP_US: begin
                    drops[1] = 0;
                    return 0;
                end
                default: begin
                    set_result(RESULT_BAD_ACCESS, 0, 0);
                    return 1;
                end
            endcase
        endfunction

        function int command(int number, bit [31:0] data);
            case (int'(data[2:0]))
                OP_ALLOC:   return alloc(number, data[15:8], data[23:16]);
                OP_RELEASE: return release_map(number);
                OP_COMMIT:  return commit(number);
                OP_DISCARD: return discard(number);
                default:    return RESULT_BAD_ACCESS;
            endcase
        endfunction
    endclass

    typedef struct {
        int path;
        int data;
        bit fill;
        longint cycle;
        bit clean;
        longint stalls;
    } ima_item_t;

    // Track the expected output of a direction
    class ima_scoreboard;
        int direction;
        string name;
        ima_item_t expected[$];
        int path_count[16];
        int ahead_of_drain[16];
        ima_queue drain_queue[16];
        ima_queue early[16];
        int outputs_of_path[16];
        longint first_drain_output[16];
        longint last_drain_output[16];
        longint stalls;
        bit clean;
        int outputs;
        int latency_count;
        int latency_min;
        int latency_max;
        int latency_first;
        int errors;
        string first_error;

        function new(int direction);
            this.direction = direction;
            this.name = direction ? "us" : "ds";
            foreach (drain_queue[tag]) begin
                drain_queue[tag] = new();
                early[tag] = new();
            end
            errors = 0;
            outputs = 0;
            latency_count = 0;
            latency_min = 0;
            latency_max = 0;
            latency_first = 0;
            stalls = 0;
            clean = 0;
            flush();
        endfunction

        function void flush();
            expected.delete();
            for (int tag = 0; tag < 16; tag++) begin
                path_count[tag] = 0;
                ahead_of_drain[tag] = 0;
                drain_queue[tag].clear();
                early[tag].clear();
                outputs_of_path[tag] = 0;
                first_drain_output[tag] = 0;
                last_drain_output[tag] = 0;
            end
            clean = 0;
        endfunction

        function void error(string text);
            errors++;
            if (errors == 1)
                first_error = text;
            if (errors <= 20)
                $display("ERROR %s: %s", name, text);
        endfunction

        function void push(int path, int data, bit fill, longint cycle);
            ima_item_t item;
            item.path = path;
            item.data = data;
            item.fill = fill;
            item.cycle = cycle;
            item.clean = clean;
            item.stalls = stalls;
            expected.push_back(item);
            path_count[path]++;
        endfunction

        // Drain bytes may leave before the commit access has ended, so the bytes that came early
        // are matched first.
        function void begin_drain(int path, int slots[$]);
            longint entry;
            int expected_byte;
            ahead_of_drain[path] = path_count[path];
            first_drain_output[path] = 0;
            foreach (slots[index])
                if (slots[index] >= 0)
                    drain_queue[path].push(slots[index]);
            while (early[path].size() > 0 && drain_queue[path].size() > 0 && ahead_of_drain[path] == 0) begin
                entry = early[path].pop();
                expected_byte = int'(drain_queue[path].pop());
                if (first_drain_output[path] == 0)
                    first_drain_output[path] = entry >> 8;
                last_drain_output[path] = entry >> 8;
                if (expected_byte != int'(entry & 255))
                    error($sformatf("path %0d early drain output: expected 0x%02x, got 0x%02x", path, expected_byte, int'(entry & 255)));
            end
        endfunction

        // Report bytes that no drain has claimed within limit cycles
        function void check_early(longint cycle, longint limit);
            longint entry;
            for (int tag = 0; tag < 16; tag++)
                while (early[tag].size() > 0 && cycle - (early[tag].head() >> 8) > limit) begin
                    entry = early[tag].pop();
                    error($sformatf("path %0d: unexpected byte 0x%02x at cycle %0d", tag, int'(entry & 255), entry >> 8));
                end
        endfunction

        function int pending_total();
            int count;
            count = expected.size();
            for (int tag = 0; tag < 16; tag++)
                count += drain_queue[tag].size();
            return count;
        endfunction

        // Count a stall
        function void stall();
            stalls++;
            clean = 0;
        endfunction

        // Mark the output buffer empty
        function void idle();
            clean = 1;
        endfunction

        function void take_global(int tag, int data, longint cycle);
            int index;
            int latency;
            string kind;
            ima_item_t item;
            index = 0;
            if (expected[0].path != tag) begin
                error($sformatf("path %0d output %0d: 0x%02x leaves ahead of path %0d (out of input order)",
                                tag, outputs_of_path[tag], data, expected[0].path));
                while (index < expected.size() && expected[index].path != tag)
                    index++;
            end
            item = expected[index];
            expected.delete(index);
            path_count[tag]--;
            if (item.data != data) begin
                kind = item.fill ? "fill byte" : "byte";
                error($sformatf("path %0d output %0d (input at cycle %0d): expected %s 0x%02x, got 0x%02x",
                                tag, outputs_of_path[tag], item.cycle, kind, item.data, data));
            end
            if (item.clean && item.stalls == stalls) begin
                latency = int'(cycle - item.cycle);
                if (latency_count == 0) begin
                    latency_first = latency;
                    latency_min = latency;
                    latency_max = latency;
                end
                if (latency < latency_min)
                    latency_min = latency;
                if (latency > latency_max)
                    latency_max = latency;
                if (latency != latency_first)
                    error($sformatf("path %0d output %0d: added latency %0d cycles, earlier %0d", tag, outputs_of_path[tag], latency, latency_first));
                latency_count++;
            end
        endfunction

        function void output_transfer(int tag, int data, longint cycle);
            int expected_byte;
            outputs++;
            if (ahead_of_drain[tag] > 0) begin
                ahead_of_drain[tag]--;
                take_global(tag, data, cycle);
            end else if (drain_queue[tag].size() > 0) begin
                expected_byte = int'(drain_queue[tag].pop());
                if (first_drain_output[tag] == 0)
                    first_drain_output[tag] = cycle;
                last_drain_output[tag] = cycle;
                if (expected_byte != data)
                    error($sformatf("path %0d output %0d (drain): expected 0x%02x, got 0x%02x", tag, outputs_of_path[tag], expected_byte, data));
            end else if (path_count[tag] > 0) begin
                take_global(tag, data, cycle);
            end else begin
                early[tag].push((cycle << 8) | longint'(data & 255));
            end
            outputs_of_path[tag]++;
        endfunction
    endclass

endpackage
