    // geometry of the loaded cases
    int frames;
    int stripe_width;
    int frame_height;
    int beats_per_frame;
    int beats_per_tile_row;
    int beats_per_block_row;
    int tile_columns;
    int block_rows;
    int words_per_row;
    int prefetch_per_frame;
    int writeback_per_frame;
    int writeback_per_row;

    // cases whose frames differ in configuration, each frame with its registers and row length
    localparam int CASE_FRAMES = 8;
    bit frames_differ = 0;
    logic [15:0] frame_registers [CASE_FRAMES][6];
    int frame_row_words [CASE_FRAMES];
    int frame_first_word [CASE_FRAMES];

    // run state

    string test_name;
    int seed = 1;
    longint cycle = 0;
    longint cycle_limit = 3000000;
    int errors = 0;
    bit checking = 0;
    bit flushed = 0;
    bit randomize_core = 1;
    bit randomize_ring = 1;
    int core_reset_edges = 0;
    int core_release_edges = 0;
    int ring_reset_edges = 0;
    int ring_release_edges = 0;
    longint last_progress = 0;
    longint release_cycle = 0;
    bit trace_core = $test$plusargs("trace_core");
    bit trace_ring = $test$plusargs("trace_ring");

    function automatic void fail(string message);
        errors++;
        if (errors <= MAX_REPORTED)
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
        if (errors == MAX_REPORTED)
            $display("BENCH FAIL later failures are counted but not printed");
    endfunction

    int figure_frame_id = -1;
    int figure_window = 10000;
    longint figure_start [SIDES];
    int figure_count [SIDES];

    function automatic void finish_run();
        if (figure_frame_id >= 0) begin
            for (int side = 0; side < SIDES; side++) begin
                if (figure_start[side] < 0 || cycle < figure_start[side] + figure_window)
                    fail($sformatf("side %0d: throughput window was not completed", side));
                else if (figure_count[side] != figure_window)
                    fail($sformatf("side %0d: %0d results in a window of %0d cycles in which nothing holds the entry, expected one a cycle (the receiver takes a beat in every cycle when nothing holds it)",
                                   side, figure_count[side], figure_window));
            end
            if (figure_start[0] >= 0)
                $display("FIGURE sites_per_kcycle %0d", 2 * figure_count[0] * 1000 / figure_window);
        end
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $fatal(1, "BENCH FAIL %0d failures in test %s", errors, test_name);
        end
    endfunction

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_reset_edges++;
            core_release_edges = 0;
        end else begin
            core_reset_edges = 0;
            core_release_edges++;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_reset_edges++;
            ring_release_edges = 0;
        end else begin
            ring_reset_edges = 0;
            ring_release_edges++;
        end
    end

    // frame instances and sessions

    typedef struct {
        int frame_id;
        int next;
        int last;
        bit discard;
    } segment_t;

    typedef struct {
        int frame_id;
        int beat;
        longint cycle;
        longint mark;
        bit reported;
    } expect_t;

    int instance_frame [INSTANCES];
    int instance_mask [SIDES][INSTANCES];
    int instance_count = 0;
    int session_instances [$];
    bit session_active = 0;
    int session_rows = 0;

    // a hang ends only the session, for runs whose next step starts from both resets
    bit hang_recovery = 0;
    bit session_hung = 0;

    // cycles of each session frame's chain, prefetch and cost starts, on the first instance
    longint chain_start_cycle [int];
    longint prefetch_start_cycle [int];
    longint cost_start_cycle [int];

    segment_t cost_plan [QUEUE_SIDES][$];
    segment_t prefetch_plan [QUEUE_SIDES][$];
    bit cost_moved [SIDES];
    bit prefetch_moved [SIDES];
    bit cost_flipped [SIDES];
    int cost_flip [longint];
    longint session_accepted [SIDES];
    longint prefetch_accepted [SIDES];
    bit receiver_synced [SIDES];
    bit cost_runs_on = 0;
    bit prefetch_runs_on = 0;

    int cost_wait_prefetch = 0;
    longint cost_wait_cycle = -1;
    int cost_gap [SIDES];
    int prefetch_gap [SIDES];
    int chain_gap = 0;

    // holds that a run sets and clears: every cost source stops at a session beat, a prefetch
    // source at a prefetch beat of its session
    longint cost_hold = -1;
    longint prefetch_stop [SIDES];

    // writeback_tready held low from the moment the next record is at a given place in its tile row
    int writeback_hold_place [SIDES];
    bit writeback_held [SIDES];

    // late prefetch: the source stops at a beat until the costs have stalled at a given beat
    longint prefetch_hold_at [QUEUE_SIDES][$];
    longint prefetch_release_beat [QUEUE_SIDES][$];
    int cost_stall_cycles [SIDES];

    expect_t result_queue [QUEUE_SIDES][$];
    expect_t writeback_queue [QUEUE_SIDES][$];
    longint ready_count [SIDES];
    longint ready_low_cycle [SIDES];
    longint stall_cycle [SIDES];
    longint writeback_latency = -1;

    // handshake pattern of each side
    int results_ready_percent [SIDES];
    int writeback_ready_percent [SIDES];
    bit writeback_pauses = 0;
    int pause_least = 100;
    int pause_range = 300;
    int open_least = 200;
    int open_range = 400;
    bit writeback_paused [SIDES];
    int writeback_phase [SIDES];
    longint drop_start [QUEUE_SIDES][$];
    longint drop_end [QUEUE_SIDES][$];
    bit upward_drops = 0;
    int drop_count = 0;

    // expected status per side
    int clamped_expected [SIDES];
    int clamped_dropped [SIDES];
    int overrun_expected [SIDES];
    int underrun_expected [SIDES];
    int framing_expected [SIDES];

    // chain source
    bit chain_ready = 0;
    int chain_next_row = 0;
    int chain_active_row = -1;
    int chain_word_next = 0;
    int chain_late_wait = -1;
    int chain_late_delay = 20;
    int chain_mode [int];
    longint chain_row_done [int];
    bit chain_freeze [int];
    int chain_hold_row = -1;
    int chain_stale = 0;
    int chain_stale_sent = 0;

    // an early block row whose in-range words are sent again and again while its bank is in use
    int flood_row = -1;
    int flood_words = 0;
    int flood_next = 0;
    logic mv_in_valid_history [2];
    logic [31:0] mv_in_data_history [2];

    function automatic bit chance(int percent);
        return ($urandom % 100) < percent;
    endfunction

    function automatic int mask_slot(int mask);
        return mask[0] ? 0 : 1;
    endfunction

    function automatic void pattern(int side, int results, int writeback, int costs, int prefetch);
        if (side >= SIDES)
            return;
        results_ready_percent[side] = results;
        writeback_ready_percent[side] = writeback;
        cost_gap[side] = costs;
        prefetch_gap[side] = prefetch;
    endfunction

    function automatic void steady();
        for (int side = 0; side < SIDES; side++)
            pattern(side, 100, 100, 0, 0);
    endfunction

    function automatic int saturated(int count);
        return count > 65535 ? 65535 : count;
    endfunction

    function automatic logic [15:0] frame_register(int side, int frame, int address);
        return frames_differ ? frame_registers[frame][address] : register_value(side, 0, address);
    endfunction

    // own in-frame block columns of a side in a frame of the case, from its geometry registers
    function automatic bit owns_column(int side, int frame, int column);
        int offset = int'($signed(frame_register(side, frame, 0))) / 16;
        int width = int'(frame_register(side, frame, 1)) / 16;
        int blocks = int'(frame_register(side, frame, 2)) / 16;
        return column >= 0 && column < blocks && column >= offset && column < offset + width;
    endfunction

    function automatic string position(int beat);
        int tile_row = beat / beats_per_tile_row;
        int tile_column = (beat % beats_per_tile_row) / 8;
        int step = beat % 8;
        return $sformatf("tile row %0d, tile column %0d, beat %0d of the tile", tile_row, tile_column, step);
    endfunction

    function automatic void flush_core();
        for (int side = 0; side < SIDES; side++) begin
            result_queue[side].delete();
            writeback_queue[side].delete();
            receiver_synced[side] = 0;
            cost_stall_cycles[side] = 0;
            prefetch_hold_at[side].delete();
            prefetch_release_beat[side].delete();
            prefetch_stop[side] = -1;
            writeback_hold_place[side] = -1;
            writeback_held[side] = 0;
            drop_start[side].delete();
            drop_end[side].delete();

            // a source that runs on keeps the rest of its frame, which the design discards
            if (cost_runs_on && cost_plan[side].size() > 0 && cost_plan[side][0].next > 0) begin
                segment_t rest = cost_plan[side][0];
                rest.discard = 1;
                cost_plan[side].delete();
                cost_plan[side].push_back(rest);
            end else begin
                cost_plan[side].delete();
                costs_tvalid[side] = 0;
                cost_moved[side] = 0;
            end
            if (prefetch_runs_on && prefetch_plan[side].size() > 0 && prefetch_plan[side][0].next > 0) begin
                segment_t rest = prefetch_plan[side][0];
                rest.discard = 1;
                prefetch_plan[side].delete();
                prefetch_plan[side].push_back(rest);
            end else begin
                prefetch_plan[side].delete();
                prefetch_tvalid[side] = 0;
                prefetch_moved[side] = 0;
            end

            clamped_expected[side] = 0;
            clamped_dropped[side] = 0;
            overrun_expected[side] = 0;
            underrun_expected[side] = 0;
            framing_expected[side] = 0;
        end
        session_active = 0;
        chain_ready = 0;
        chain_active_row = -1;
        chain_stale_sent = 0;
        chain_hold_row = -1;
        cost_hold = -1;
        flood_row = -1;
        flood_words = 0;
        mv_in_valid = 0;
        mv_in_data = 0;
    endfunction

    function automatic void drive_random_core();
        for (int side = 0; side < SIDES; side++) begin
            costs_tvalid[side] = $urandom;
            costs_tdata[side] = {9{$urandom}};
            costs_tlast[side] = $urandom;
            costs_tuser[side] = $urandom;
            prefetch_tvalid[side] = $urandom;
            prefetch_tdata[side] = {$urandom, $urandom};
            prefetch_tlast[side] = $urandom;
            prefetch_tuser[side] = $urandom;
            results_tready[side] = $urandom;
            writeback_tready[side] = $urandom;
            scan_in[side] = $urandom;
            cost_moved[side] = 0;
            prefetch_moved[side] = 0;
        end
        mv_in_valid = $urandom;
        mv_in_data = $urandom;
    endfunction

    function automatic void drive_ready(int side);
        bit ready = 1;
        if (results_ready_percent[side] < 100)
            ready = chance(results_ready_percent[side]);
        while (drop_end[side].size() > 0 && cycle >= drop_end[side][0]) begin
            void'(drop_start[side].pop_front());
            void'(drop_end[side].pop_front());
        end
        if (drop_start[side].size() > 0 && cycle >= drop_start[side][0])
            ready = 0;
        results_tready[side] = ready;

        ready = 1;
        if (writeback_pauses) begin
            if (writeback_phase[side] == 0) begin
                writeback_paused[side] = !writeback_paused[side];
                writeback_phase[side] = writeback_paused[side] ? pause_least + $urandom % pause_range : open_least + $urandom % open_range;
            end
            writeback_phase[side]--;
            ready = !writeback_paused[side];
            if (ready && writeback_ready_percent[side] < 100)
                ready = chance(writeback_ready_percent[side]);
        end else if (writeback_ready_percent[side] < 100) begin
            ready = chance(writeback_ready_percent[side]);
        end
        if (writeback_hold_place[side] >= 0 && !writeback_held[side] && !writeback_tvalid[side] && writeback_queue[side].size() > 0
                && writeback_queue[side][0].beat % writeback_per_row == writeback_hold_place[side])
            writeback_held[side] = 1;
        if (writeback_held[side])
            ready = 0;
        writeback_tready[side] = ready;
    endfunction

    function automatic void count_ready(int side);
        ready_count[side] += results_tready[side];
        if (!results_tready[side])
            ready_low_cycle[side] = cycle;
        if (!results_tready[side] || !writeback_tready[side])
            stall_cycle[side] = cycle;
    endfunction

    function automatic void accept_cost(int side);
        segment_t segment = cost_plan[side][0];
        int beat = segment.next;
        longint index;
        int tile_row;
        int tile_column;
        int step;
        expect_t entry;

        last_progress = cycle;
        if (trace_core)
            $display("cycle %0d: side %0d accepted beat %0d of frame instance %0d, discard %b, results_tready %b", cycle, side, beat, segment.frame_id, segment.discard, results_tready[side]);
        if (segment.discard)
            return;
        index = session_accepted[side];
        session_accepted[side]++;
        if (side == 0 && beat == 0)
            cost_start_cycle[index / beats_per_frame] = cycle;
        if (!receiver_synced[side]) begin
            if (!costs_tuser[side])
                fail($sformatf("side %0d: bench error, session beat %0d without tuser before frame sync", side, index));
            receiver_synced[side] = 1;
        end
        if (cost_flipped[side])
            framing_expected[side]++;

        entry.frame_id = segment.frame_id;
        entry.beat = beat;
        entry.cycle = cycle;
        entry.mark = ready_count[side] - results_tready[side];
        entry.reported = 0;
        result_queue[side].push_back(entry);

        tile_row = beat / beats_per_tile_row;
        tile_column = (beat % beats_per_tile_row) / 8;
        step = beat % 8;
        if (step == 7 && tile_column % 2 == 1 && tile_column >= 9 && tile_column <= tile_columns - 9) begin
            entry.beat = tile_row * writeback_per_row + (tile_column - 9) / 2;
            entry.mark = 0;
            writeback_queue[side].push_back(entry);
        end

        if (index % beats_per_block_row == 0) begin
            int row = index / beats_per_block_row;
            if (!chain_row_done.exists(row))
                fail($sformatf("side %0d: first beat of block row %0d (session) entered before any of its vectors were sent (entry rule of the motion-vector store)", side, row));
            else if (cycle <= chain_row_done[row] + side)
                fail($sformatf("side %0d: first beat of block row %0d entered in cycle %0d, but its last vector was sent in cycle %0d (entry must hold for late vectors)", side, row, cycle, chain_row_done[row]));
        end

        if (upward_drops && step == 7 && tile_column == tile_columns - 1 && tile_row % 2 == 0 && tile_row >= 2) begin
            int delay = drop_count % 12;
            int length = 1 + (drop_count / 12) % 3;
            drop_start[side].push_back(cycle + delay);
            drop_end[side].push_back(cycle + delay + length);
            drop_count++;
        end
    endfunction

    function automatic void drive_costs(int side);
        if (cost_moved[side]) begin
            cost_plan[side][0].next++;
            if (cost_plan[side][0].next == cost_plan[side][0].last)
                void'(cost_plan[side].pop_front());
            costs_tvalid[side] = 0;
            cost_moved[side] = 0;
        end

        if (!costs_tvalid[side] && cost_plan[side].size() > 0) begin
            segment_t segment = cost_plan[side][0];
            bit allowed = segment.discard || session_active;
            if (allowed && !segment.discard && prefetch_accepted[side] < cost_wait_prefetch)
                allowed = 0;
            if (allowed && !segment.discard && cost_wait_prefetch > 0 && session_accepted[side] == 0) begin
                if (cost_wait_cycle < 0)
                    cost_wait_cycle = cycle + 16;
                allowed = cycle >= cost_wait_cycle;
            end
            if (allowed && !segment.discard && cost_hold >= 0 && session_accepted[side] >= cost_hold)
                allowed = 0;
            if (allowed && !chance(cost_gap[side])) begin
                logic [275:0] word = cost_word(side, instance_frame[segment.frame_id] * beats_per_frame + segment.next);
                int flip = 0;
                if (!segment.discard && cost_flip.exists(session_accepted[side]))
                    flip = cost_flip[session_accepted[side]];
                costs_tdata[side] = word[271:0];
                costs_tuser[side] = word[272] ^ flip[0];
                costs_tlast[side] = word[273] ^ flip[1];
                costs_tvalid[side] = 1;
                cost_flipped[side] = flip != 0;
            end
        end

        if (costs_tvalid[side] && !costs_tready[side] && cost_plan[side].size() > 0 && !cost_plan[side][0].discard
                && prefetch_release_beat[side].size() > 0 && session_accepted[side] == prefetch_release_beat[side][0]) begin
            cost_stall_cycles[side]++;
            if (cost_stall_cycles[side] >= 40) begin
                void'(prefetch_hold_at[side].pop_front());
                void'(prefetch_release_beat[side].pop_front());
                underrun_expected[side]++;
                cost_stall_cycles[side] = 0;
            end
        end else begin
            cost_stall_cycles[side] = 0;
        end

        if (costs_tvalid[side] && costs_tready[side]) begin
            cost_moved[side] = 1;
            accept_cost(side);
        end
    endfunction

    function automatic void drive_prefetch(int side);
        if (prefetch_moved[side]) begin
            prefetch_plan[side][0].next++;
            if (prefetch_plan[side][0].next == prefetch_plan[side][0].last)
                void'(prefetch_plan[side].pop_front());
            prefetch_tvalid[side] = 0;
            prefetch_moved[side] = 0;
        end

        if (!prefetch_tvalid[side] && prefetch_plan[side].size() > 0) begin
            segment_t segment = prefetch_plan[side][0];
            bit allowed = segment.discard || session_active;
            if (allowed && !segment.discard && prefetch_hold_at[side].size() > 0
                    && prefetch_accepted[side] == prefetch_hold_at[side][0])
                allowed = 0;
            if (allowed && !segment.discard && prefetch_stop[side] >= 0 && prefetch_accepted[side] >= prefetch_stop[side])
                allowed = 0;
            if (allowed && !chance(prefetch_gap[side])) begin
                logic [67:0] word = prefetch_word(side, segment.frame_id * prefetch_per_frame + segment.next);
                prefetch_tdata[side] = word[63:0];
                prefetch_tuser[side] = word[64];
                prefetch_tlast[side] = word[65];
                prefetch_tvalid[side] = 1;
            end
        end

        if (prefetch_tvalid[side] && prefetch_tready[side]) begin
            prefetch_moved[side] = 1;
            last_progress = cycle;
            if (!prefetch_plan[side][0].discard) begin
                if (side == 0 && prefetch_plan[side][0].next == 0)
                    prefetch_start_cycle[prefetch_accepted[side] / prefetch_per_frame] = cycle;
                prefetch_accepted[side]++;
            end
        end
    endfunction

    function automatic longint least_accepted();
        longint least = session_accepted[0];
        for (int side = 1; side < SIDES; side++)
            if (session_accepted[side] < least)
                least = session_accepted[side];
        return least;
    endfunction

    function automatic int row_frame(int row);
        return instance_frame[session_instances[row / block_rows]];
    endfunction

    function automatic int row_words(int row);
        return frames_differ ? frame_row_words[row_frame(row)] : words_per_row;
    endfunction

    function automatic logic [31:0] chain_word(int row, int word);
        int frame = row_frame(row);
        int first = frames_differ ? frame_first_word[frame] : frame * block_rows * words_per_row;
        return chain_memory[first + (row % block_rows) * row_words(row) + word][31:0];
    endfunction

    function automatic logic [29:0] row_word(int row, int word);
        return chain_word(row, word)[29:0];
    endfunction

    function automatic bit in_window(logic [31:0] word);
        logic signed [8:0] vertical = word[17:9];
        return vertical >= -10 && vertical <= 9;
    endfunction

    function automatic void send_word(int frame, logic [31:0] word, bit early);
        mv_in_valid = 1;
        mv_in_data = word;
        for (int side = 0; side < SIDES; side++) begin
            if (!owns_column(side, frame, word[8:0]))
                continue;
            if (early)
                overrun_expected[side]++;
            if (!in_window(word)) begin
                if (early)
                    clamped_dropped[side]++;
                else
                    clamped_expected[side]++;
            end
        end
    endfunction

    // words of another block row after a core reset, before the frame-start word. the first one
    // opens a row, and none carries the frame-start flag or a vector that the capture would clamp.
    function automatic void send_stale_word();
        logic [31:0] word = chain_memory[(chain_stale_sent + 1) % (frames * block_rows * words_per_row)][31:0];
        word[30] = 0;
        word[31] = chain_stale_sent == 0;
        word[17:9] = 9'(chain_stale_sent % 20 - 10);
        mv_in_valid = 1;
        mv_in_data = word;
        chain_stale_sent++;
    endfunction

    function automatic void send_flood_word();
        for (int tries = 0; tries < row_words(flood_row); tries++) begin
            logic [31:0] word = chain_word(flood_row, 1 + flood_next % (row_words(flood_row) - 1));
            flood_next++;
            if (in_window(word)) begin
                word[31:30] = 0;
                send_word(row_frame(flood_row), word, 1);
                flood_words--;
                last_progress = cycle;
                return;
            end
        end
        fail($sformatf("bench error: block row %0d has no vector inside the window to send again", flood_row));
        flood_words = 0;
    endfunction

    function automatic void drive_chain();
        mv_in_valid = 0;
        mv_in_data = 0;
        if (!session_active || !chain_ready)
            return;

        if (chain_stale_sent < chain_stale) begin
            send_stale_word();
            return;
        end

        if (chain_active_row < 0 && chain_next_row < session_rows) begin
            int row = chain_next_row;
            int mode = chain_mode.exists(row) ? chain_mode[row] : 0;
            longint accepted = least_accepted();
            bit open = 0;
            case (mode)
                0: open = row == 0 || accepted >= longint'(row - 1) * beats_per_block_row + 1;
                1: if (accepted >= longint'(row) * beats_per_block_row) begin
                    if (chain_late_wait < 0)
                        chain_late_wait = chain_late_delay + $urandom % 8;
                    else if (chain_late_wait == 0)
                        open = 1;
                    else
                        chain_late_wait--;
                end
                2: open = accepted >= longint'(row - 2) * beats_per_block_row + 1;
                default: open = 1;
            endcase
            if (row == chain_hold_row)
                open = 0;
            if (open && mode == 2) begin
                for (int word = 0; word < row_words(row); word++)
                    if (row_word(row, word) != row_word(row - 2, word))
                        fail($sformatf("bench error: early block row %0d does not repeat the vectors of block row %0d, so its results cannot be judged", row, row - 2));
            end
            if (open) begin
                chain_active_row = row;
                chain_word_next = 0;
                chain_late_wait = -1;
                if (chain_freeze.exists(row))
                    for (int side = 0; side < SIDES; side++) begin
                        drop_start[side].push_back(cycle);
                        drop_end[side].push_back(cycle + row_words(row) + 12);
                    end
            end
        end

        if (chain_active_row >= 0 && chain_word_next == row_words(chain_active_row)) begin
            if (chain_active_row == flood_row) begin
                if (flood_words > 0)
                    send_flood_word();
                return;
            end
            finish_chain_row();
            return;
        end

        if (chain_active_row >= 0 && !chance(chain_gap)) begin
            int row = chain_active_row;
            bit early = chain_mode.exists(row) && chain_mode[row] == 2;
            send_word(row_frame(row), chain_word(row, chain_word_next), early);
            if (chain_word_next == 0 && row % block_rows == 0)
                chain_start_cycle[row / block_rows] = cycle + 1;
            chain_word_next++;
            if (trace_core && chain_word_next == 1)
                $display("cycle %0d: first vector word of block row %0d (session), cost beats accepted %0d", cycle, row, least_accepted());
            if (chain_word_next == row_words(row) && row != flood_row)
                finish_chain_row();
        end
    endfunction

    function automatic void finish_chain_row();
        if (trace_core)
            $display("cycle %0d: last vector word of block row %0d (session)", cycle, chain_active_row);
        chain_row_done[chain_active_row] = cycle;
        chain_active_row = -1;
        chain_next_row++;
    endfunction

    function automatic void check_results(int side);
        bit moved = results_tvalid[side] && results_tready[side];
        if (moved && checking) begin
            last_progress = cycle;
            if (result_queue[side].size() == 0) begin
                fail($sformatf("side %0d: result beat %h (user %b last %b) with no cost beat outstanding (one result for every cost beat)",
                               side, results_tdata[side], results_tuser[side], results_tlast[side]));
            end else begin
                expect_t entry = result_queue[side].pop_front();
                int frame = instance_frame[entry.frame_id];
                int index = frame * beats_per_frame + entry.beat;
                logic [41:0] seen = {results_tlast[side], results_tuser[side], results_tdata[side]};
                int mask = instance_mask[side][entry.frame_id];
                int agreeing = {seen == result_word(side, 1, index), seen == result_word(side, 0, index)};
                if ((mask & agreeing) == 0) begin
                    logic [41:0] wanted = result_word(side, mask_slot(mask), index);
                    fail($sformatf("side %0d: result of frame %0d beat %0d (%s) is %h user %b last %b, expected %h user %b last %b (function of the specification, results_tuser and results_tlast repeat the position)",
                                   side, frame, entry.beat, position(entry.beat), seen[39:0], seen[40], seen[41],
                                   wanted[39:0], wanted[40], wanted[41]));
                end else begin
                    instance_mask[side][entry.frame_id] = mask & agreeing;
                end
                if (ready_low_cycle[side] < entry.cycle - 1 && cycle != entry.cycle + LATENCY)
                    fail($sformatf("side %0d: result of frame %0d beat %0d left %0d cycles after its cost beat with results_tready high from the cycle before it on, expected %0d",
                                   side, frame, entry.beat, cycle - entry.cycle, LATENCY));
                if (figure_frame_id == entry.frame_id && entry.beat == beats_per_tile_row)
                    figure_start[side] = cycle;
            end
            if (figure_start[side] >= 0 && cycle < figure_start[side] + figure_window)
                figure_count[side]++;
        end

        if (result_queue[side].size() > 0 && !result_queue[side][0].reported) begin
            longint age = ready_count[side] - result_queue[side][0].mark;
            if (age > LATENCY_BOUND) begin
                fail($sformatf("side %0d: result of frame %0d beat %0d not out after %0d cycles with results_tready high (bound %0d)",
                               side, instance_frame[result_queue[side][0].frame_id], result_queue[side][0].beat, age - 1, LATENCY_BOUND));
                result_queue[side][0].reported = 1;
            end
        end
    endfunction

    function automatic void check_writeback(int side);
        if (writeback_tvalid[side] && writeback_tready[side] && checking) begin
            last_progress = cycle;
            if (writeback_queue[side].size() == 0) begin
                fail($sformatf("side %0d: writeback beat %h (user %b last %b) before the last beat of its tile entered",
                               side, writeback_tdata[side], writeback_tuser[side], writeback_tlast[side]));
            end else begin
                expect_t entry = writeback_queue[side].pop_front();
                int frame = instance_frame[entry.frame_id];
                int index = frame * writeback_per_frame + entry.beat;
                logic [65:0] seen = {writeback_tlast[side], writeback_tuser[side], writeback_tdata[side]};
                int mask = instance_mask[side][entry.frame_id];
                int agreeing = {seen == writeback_word(side, 1, index), seen == writeback_word(side, 0, index)};
                if ((mask & agreeing) == 0) begin
                    logic [65:0] wanted = writeback_word(side, mask_slot(mask), index);
                    fail($sformatf("side %0d: writeback of frame %0d beat %0d (tile row %0d, tiles %0d and %0d) is %h user %b last %b, expected %h user %b last %b (tile packer and tile record of the specification)",
                                   side, frame, entry.beat, entry.beat / writeback_per_row, 8 + 2 * (entry.beat % writeback_per_row),
                                   9 + 2 * (entry.beat % writeback_per_row), seen[63:0], seen[64], seen[65], wanted[63:0], wanted[64], wanted[65]));
                end else begin
                    instance_mask[side][entry.frame_id] = mask & agreeing;
                end
                if (stall_cycle[side] < entry.cycle - 64) begin
                    longint latency = cycle - entry.cycle;
                    if (writeback_latency < 0) begin
                        writeback_latency = latency;
                        $display("writeback latency %0d cycles after the last beat of the tile", latency);
                    end else if (latency != writeback_latency) begin
                        fail($sformatf("side %0d: writeback of frame %0d beat %0d left %0d cycles after its tile, earlier records took %0d (fixed writeback latency)",
                                       side, frame, entry.beat, latency, writeback_latency));
                    end
                end
            end
        end
    endfunction

    // output rules that hold in every cycle
    logic held_result_valid [SIDES];
    logic [41:0] held_result [SIDES];
    logic held_writeback_valid [SIDES];
    logic [65:0] held_writeback [SIDES];

    function automatic void check_ports(int side);
        bit quiet = core_reset_edges >= RESET_SETTLE;
        if (quiet && (costs_tready[side] || prefetch_tready[side] || results_tvalid[side] || writeback_tvalid[side] || scan_out[side] != 0))
            fail($sformatf("side %0d: in core reset costs_tready %b prefetch_tready %b results_tvalid %b writeback_tvalid %b scan_out %h, all must be 0",
                           side, costs_tready[side], prefetch_tready[side], results_tvalid[side], writeback_tvalid[side], scan_out[side]));
        if (checking && (quiet || core_reset_edges == 0)) begin
            if (!results_tvalid[side] && (results_tlast[side] || results_tuser[side]))
                fail($sformatf("side %0d: results_tlast %b results_tuser %b while results_tvalid is 0, both must read 0", side, results_tlast[side], results_tuser[side]));
            if (!writeback_tvalid[side] && (writeback_tlast[side] || writeback_tuser[side]))
                fail($sformatf("side %0d: writeback_tlast %b writeback_tuser %b while writeback_tvalid is 0, both must read 0", side, writeback_tlast[side], writeback_tuser[side]));
        end
        if (checking && core_reset_edges == 0) begin
            if (held_result_valid[side] && (!results_tvalid[side] || held_result[side] != {results_tlast[side], results_tuser[side], results_tdata[side]}))
                fail($sformatf("side %0d: results_tvalid %b data %h changed while waiting for results_tready (stream rule)", side, results_tvalid[side], results_tdata[side]));
            if (held_writeback_valid[side] && (!writeback_tvalid[side] || held_writeback[side] != {writeback_tlast[side], writeback_tuser[side], writeback_tdata[side]}))
                fail($sformatf("side %0d: writeback_tvalid %b data %h changed while waiting for writeback_tready (stream rule)", side, writeback_tvalid[side], writeback_tdata[side]));
        end
        held_result_valid[side] = results_tvalid[side] && !results_tready[side];
        held_result[side] = {results_tlast[side], results_tuser[side], results_tdata[side]};
        held_writeback_valid[side] = writeback_tvalid[side] && !writeback_tready[side];
        held_writeback[side] = {writeback_tlast[side], writeback_tuser[side], writeback_tdata[side]};
    endfunction

    function automatic void check_chain_output();
        if (core_reset_edges >= RESET_SETTLE && (mv_out_valid || mv_out_data != 0))
            fail($sformatf("mv_out_valid %b mv_out_data %h in core reset, both must be 0", mv_out_valid, mv_out_data));
        if (core_release_edges >= RESET_SETTLE + SIDES
                && (mv_out_valid != mv_in_valid_history[SIDES - 1] || mv_out_data != mv_in_data_history[SIDES - 1]))
            fail($sformatf("mv_out_valid %b mv_out_data %h, expected %b %h from the chain input (one register per instance)",
                           mv_out_valid, mv_out_data, mv_in_valid_history[SIDES - 1], mv_in_data_history[SIDES - 1]));
        for (int stage = SIDES - 1; stage > 0; stage--) begin
            mv_in_valid_history[stage] = mv_in_valid_history[stage - 1];
            mv_in_data_history[stage] = mv_in_data_history[stage - 1];
        end
        mv_in_valid_history[0] = mv_in_valid;
        mv_in_data_history[0] = mv_in_data;
    endfunction

    function automatic string progress();
        string text = $sformatf("vector rows sent %0d of %0d", chain_next_row, session_rows);
        for (int side = 0; side < SIDES; side++)
            text = {text, $sformatf(", side %0d: cost beats accepted %0d, prefetch beats accepted %0d, segments left %0d and %0d, results due %0d, writebacks due %0d, costs_tvalid %b costs_tready %b prefetch_tvalid %b prefetch_tready %b",
                                    side, session_accepted[side], prefetch_accepted[side], cost_plan[side].size(), prefetch_plan[side].size(),
                                    result_queue[side].size(), writeback_queue[side].size(), costs_tvalid[side], costs_tready[side],
                                    prefetch_tvalid[side], prefetch_tready[side])};
        return text;
    endfunction

    function automatic bit session_done();
        if (!session_active || chain_next_row < session_rows)
            return 0;
        for (int side = 0; side < SIDES; side++)
            if (cost_plan[side].size() > 0 || prefetch_plan[side].size() > 0
                    || result_queue[side].size() > 0 || writeback_queue[side].size() > 0)
                return 0;
        return 1;
    endfunction

    // core engine: inputs change and outputs are read at the falling edge

    always @(negedge core_clk) begin
        cycle++;
        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
            finish_run();
        end
        if (session_active && cycle - last_progress > 20000) begin
            fail($sformatf("watchdog: no transfer on any stream for 20000 cycles (%s)", progress()));
            if (!hang_recovery)
                finish_run();
            session_active = 0;
            session_hung = 1;
        end

        if (core_reset_edges == 0)
            flushed = 0;
        if (core_release_edges == 1)
            release_cycle = cycle;
        if (core_reset_edges >= RESET_SETTLE && !flushed) begin
            flush_core();
            flushed = 1;
            checking = 1;
        end

        if (!core_rst_n && randomize_core) begin
            drive_random_core();
            for (int side = 0; side < SIDES; side++)
                count_ready(side);
        end else begin
            if (core_rst_n && randomize_core) begin
                randomize_core = 0;
                for (int side = 0; side < SIDES; side++) begin
                    costs_tvalid[side] = 0;
                    prefetch_tvalid[side] = 0;
                end
            end
            for (int side = 0; side < SIDES; side++) begin
                scan_in[side] = 0;
                drive_ready(side);
                count_ready(side);
            end
            if (!core_rst_n && flushed) begin
                for (int side = 0; side < SIDES; side++) begin
                    costs_tvalid[side] = 0;
                    prefetch_tvalid[side] = 0;
                end
                mv_in_valid = 0;
                mv_in_data = 0;
            end else begin
                // vectors are decided before the cost handshake of this cycle is counted
                drive_chain();
                for (int side = 0; side < SIDES; side++) begin
                    drive_costs(side);
                    drive_prefetch(side);
                end
            end
        end

        if (core_rst_n && !chain_ready && core_release_edges > 0) begin
            bit all_ready;
            all_ready = 1;
            for (int side = 0; side < SIDES; side++)
                all_ready &= prefetch_tready[side];
            chain_ready = all_ready;
        end

        for (int side = 0; side < SIDES; side++) begin
            check_results(side);
            check_writeback(side);
            check_ports(side);
        end
        check_chain_output();
    end

    // ring model and checker

    typedef struct {
        logic valid;
        logic [7:0] data;
        bit known;
    } ring_byte_t;

    typedef struct {
        logic [7:0] header;
        logic [15:0] value;
    } response_t;

    logic [15:0] ring_register [NODES][16];
    int ring_count [NODES];
    logic [7:0] ring_header [NODES];
    logic [15:0] ring_data [NODES];
    ring_byte_t ring_line [$];
    int ring_out_count = 0;
    logic [7:0] ring_out_header;
    logic [15:0] ring_out_value;
    response_t ring_responses [$];
    longint ring_cycle = 0;

    // core cycle of the ring edge on which a node took the last byte of its latest register write
    longint write_taken_cycle [NODES];

    function automatic bit register_write(logic [7:0] header);
        return header[3:0] <= 5 && (header[7:6] == 2'b00 || (header[7:6] == 2'b01 && header[5:4] == 0));
    endfunction

    function automatic logic [15:0] register_default(int address);
        case (address)
            0: return 16'hFFE0;
            1: return 16'd1984;
            2: return 16'd7680;
            3: return 16'd4320;
            4: return 16'h0400;
            5: return 16'h0010;
            default: return 16'h0000;
        endcase
    endfunction

    function automatic void ring_model_reset();
        for (int node = 0; node < NODES; node++) begin
            for (int address = 0; address < 16; address++)
                ring_register[node][address] = register_default(address);
            ring_count[node] = 0;
        end
        ring_line.delete();
        ring_out_count = 0;
    endfunction

    function automatic void ring_node(int node, inout ring_byte_t item);
        int place = ring_count[node] % 3;
        logic [1:0] operation;
        logic [1:0] hop;
        logic [3:0] address;
        int part;

        ring_count[node]++;
        if (place == 2 && register_write(ring_header[node]))
            write_taken_cycle[node] = ring_sampled_cycle;
        if (place == 0) begin
            ring_header[node] = item.data;
            operation = item.data[7:6];
            hop = item.data[5:4];
            address = item.data[3:0];
            if (operation == 2'b01 || operation == 2'b10)
                item.data = hop == 0 ? {4'b1100, address} : {operation, hop - 2'd1, address};
            return;
        end

        operation = ring_header[node][7:6];
        hop = ring_header[node][5:4];
        address = ring_header[node][3:0];
        part = place - 1;
        ring_data[node][8 * part +: 8] = item.data;
        if (operation == 2'b00) begin
            if (part == 1 && address <= 5)
                ring_register[node][address] = ring_data[node];
        end else if (operation == 2'b01 && hop == 0) begin
            if (address <= 5) begin
                if (part == 1)
                    ring_register[node][address] = ring_data[node];
            end else if (address >= 8 && address <= 11) begin
                item.known = 0;
            end else begin
                item.data = 0;
            end
        end else if (operation == 2'b10 && hop == 0) begin
            if (address <= 5)
                item.data = ring_register[node][address][8 * part +: 8];
            else if (address >= 8 && address <= 11)
                item.known = 0;
            else
                item.data = 0;
        end
    endfunction

    always @(negedge ring_clk) begin
        ring_cycle++;
        if (trace_ring)
            $display("ring %0d: reset %b/%0d in %b %h out %b %h", ring_cycle, ring_rst_n, ring_release_edges, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
        if (!ring_rst_n || ring_release_edges < 4) begin
            ring_model_reset();
            if (ring_reset_edges >= RESET_SETTLE && ring_out_valid)
                fail($sformatf("ring_out_valid %b data %h in ring reset, must be 0", ring_out_valid, ring_out_data));
        end else begin
            ring_byte_t item;
            item.valid = ring_sampled_valid;
            item.data = ring_sampled_data;
            item.known = 1;
            if (ring_sampled_valid)
                for (int node = 0; node < NODES; node++)
                    ring_node(node, item);
            ring_line.push_back(item);
            if (ring_line.size() == NODES) begin
                ring_byte_t wanted;
                wanted = ring_line.pop_front();
                if (ring_out_valid !== wanted.valid || (wanted.valid && wanted.known && ring_out_data !== wanted.data))
                    fail($sformatf("ring_out_valid %b data %h, expected %b %h (ring operations, one ring_clk register a node)",
                                   ring_out_valid, ring_out_data, wanted.valid, wanted.valid ? wanted.data : 8'h00));
                if (ring_out_valid) begin
                    int place;
                    place = ring_out_count % 3;
                    ring_out_count++;
                    if (place == 0)
                        ring_out_header = ring_out_data;
                    else
                        ring_out_value[8 * (place - 1) +: 8] = ring_out_data;
                    if (place == 2) begin
                        response_t response;
                        response.header = ring_out_header;
                        response.value = ring_out_value;
                        ring_responses.push_back(response);
                    end
                end
            end
        end
    end

    always @(negedge ring_clk) begin
        if (!ring_rst_n && randomize_ring) begin
            ring_in_valid = $urandom;
            ring_in_data = $urandom;
        end
    end

    logic ring_sampled_valid = 0;
    logic [7:0] ring_sampled_data = 0;
    longint ring_sampled_cycle = 0;

    always @(posedge ring_clk) begin
        ring_sampled_valid <= ring_in_valid;
        ring_sampled_data <= ring_in_data;
        ring_sampled_cycle <= cycle;
    end

    // sequencing tasks

    task automatic core_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic ring_cycles(int count);
        repeat (count) @(posedge ring_clk);
    endtask

    task automatic ring_send(logic [7:0] header, logic [15:0] value, int gap);
        logic [7:0] bytes [3] = '{header, value[7:0], value[15:8]};
        for (int item = 0; item < 3; item++) begin
            @(negedge ring_clk);
            ring_in_valid = 1;
            ring_in_data = bytes[item];
            if (item < 2)
                repeat (gap) begin
                    @(negedge ring_clk);
                    ring_in_valid = 0;
                    ring_in_data = $urandom;
                end
        end
        @(negedge ring_clk);
        ring_in_valid = 0;
        ring_in_data = 0;
    endtask

    task automatic ring_response(logic [7:0] header, output logic [15:0] value);
        int waited = 0;
        value = 0;
        while (ring_responses.size() == 0 && waited < NODES + 8) begin
            @(posedge ring_clk);
            waited++;
        end
        if (ring_responses.size() == 0) begin
            fail($sformatf("no packet came back on the ring for header %h", header));
        end else begin
            response_t response = ring_responses.pop_front();
            if (response.header != header)
                fail($sformatf("ring returned header %h, expected %h", response.header, header));
            value = response.value;
        end
    endtask

    // One process sends every ring packet and collects its response. Call sites only queue a
    // packet and wait, because Verilator inlines each call of a waiting task into the run's
    // coroutine, and a coroutine that large takes many minutes to compile.
    typedef struct {
        logic [7:0] header;
        logic [15:0] value;
        int gap;
        logic [7:0] reply;
    } ring_job_t;

    ring_job_t ring_jobs [$];
    logic [15:0] ring_results [int];
    int ring_jobs_queued = 0;
    int ring_jobs_done = 0;
    event ring_job_queued;
    event ring_job_done;

    initial forever begin
        ring_job_t job;
        logic [15:0] value;
        while (ring_jobs.size() == 0)
            @(ring_job_queued);
        job = ring_jobs[0];
        ring_responses.delete();
        ring_send(job.header, job.value, job.gap);
        ring_response(job.reply, value);
        ring_results[ring_jobs_done] = value;
        void'(ring_jobs.pop_front());
        ring_jobs_done++;
        -> ring_job_done;
    end

    task automatic ring_packet(logic [7:0] header, logic [15:0] value, int gap, logic [7:0] reply, output logic [15:0] returned);
        int ticket = ring_jobs_queued;
        ring_job_t job;
        job.header = header;
        job.value = value;
        job.gap = gap;
        job.reply = reply;
        ring_jobs_queued++;
        ring_jobs.push_back(job);
        -> ring_job_queued;
        while (ring_jobs_done <= ticket)
            @(ring_job_done);
        returned = ring_results[ticket];
        ring_results.delete(ticket);
    endtask

    task automatic ring_write(int hop, int address, logic [15:0] value, int gap = 0);
        logic [15:0] returned;
        ring_packet({2'b01, 2'(hop), 4'(address)}, value, gap,
                    hop < NODES ? {4'b1100, 4'(address)} : {2'b01, 2'(hop - NODES), 4'(address)}, returned);
    endtask

    task automatic ring_read(int hop, int address, output logic [15:0] value, input int gap = 0);
        ring_packet({2'b10, 2'(hop), 4'(address)}, 16'h0000, gap,
                    hop < NODES ? {4'b1100, 4'(address)} : {2'b10, 2'(hop - NODES), 4'(address)}, value);
    endtask

    task automatic configure(int slot, int first = 0, int last = 5);
        for (int side = 0; side < SIDES; side++)
            for (int address = first; address <= last; address++)
                ring_write(side, address, register_value(side, slot, address));
    endtask

    task automatic check_status(string label, bit underrun_known = 1);
        logic [15:0] value;
        ring_cycles(30);
        for (int side = 0; side < SIDES; side++) begin
            ring_read(side, 8, value);
            if (value != saturated(clamped_expected[side]) && value != saturated(clamped_expected[side] + clamped_dropped[side]))
                fail($sformatf("%s: side %0d STAT_CLAMPED reads %0d, expected %0d", label, side, value, saturated(clamped_expected[side])));
            ring_read(side, 9, value);
            if (value != saturated(overrun_expected[side]))
                fail($sformatf("%s: side %0d STAT_OVERRUN reads %0d, expected %0d (%0d words dropped, 16-bit count that stops at 65,535)",
                               label, side, value, saturated(overrun_expected[side]), overrun_expected[side]));
            ring_read(side, 10, value);
            if (underrun_known && value != saturated(underrun_expected[side]))
                fail($sformatf("%s: side %0d STAT_UNDERRUN reads %0d, expected %0d", label, side, value, saturated(underrun_expected[side])));
            ring_read(side, 11, value);
            if (value != saturated(framing_expected[side]))
                fail($sformatf("%s: side %0d STAT_FRAMING reads %0d, expected %0d", label, side, value, saturated(framing_expected[side])));
        end
    endtask

    task automatic start_session(int list [$], int mask, int wait_prefetch = 0);
        session_instances.delete();
        foreach (list[item]) begin
            int id = instance_count;
            instance_count++;
            instance_frame[id] = list[item];
            session_instances.push_back(id);
            for (int side = 0; side < SIDES; side++) begin
                segment_t segment;
                instance_mask[side][id] = mask;
                segment.frame_id = id;
                segment.next = 0;
                segment.last = beats_per_frame;
                segment.discard = 0;
                cost_plan[side].push_back(segment);
                segment.frame_id = list[item];
                segment.last = prefetch_per_frame;
                prefetch_plan[side].push_back(segment);
            end
        end
        for (int side = 0; side < SIDES; side++) begin
            session_accepted[side] = 0;
            prefetch_accepted[side] = 0;
        end
        cost_flip.delete();
        cost_wait_prefetch = wait_prefetch;
        cost_wait_cycle = -1;
        session_rows = list.size() * block_rows;
        chain_next_row = 0;
        chain_active_row = -1;
        chain_late_wait = -1;
        chain_mode.delete();
        chain_row_done.delete();
        chain_freeze.delete();
        chain_start_cycle.delete();
        prefetch_start_cycle.delete();
        cost_start_cycle.delete();
        flood_next = 0;
        last_progress = cycle;
        session_hung = 0;
        session_active = 1;
    endtask

    task automatic finish_session(string label);
        longint started = cycle;
        while (!session_done()) begin
            @(posedge core_clk);
            if (session_hung)
                return;
            if (cycle - started > 400000) begin
                fail($sformatf("watchdog: %s did not finish (%s)", label, progress()));
                if (!hang_recovery)
                    finish_run();
                session_active = 0;
                session_hung = 1;
                return;
            end
        end
        session_active = 0;
        for (int side = 0; side < SIDES; side++)
            for (int item = 0; item < session_instances.size(); item++)
                if (instance_mask[side][session_instances[item]] == 3)
                    fail($sformatf("%s: bench error, outcome of frame instance %0d undecided", label, item));
    endtask

    function automatic int outcome(int list_item);
        return instance_mask[0][session_instances[list_item]];
    endfunction

    // the prefetch of two pairs is complete before the first cost beat, so that no tile row waits
    function automatic int two_pairs();
        return stripe_width / 2;
    endfunction

    realtime reset_asserted;

    task automatic assert_core_reset(bit random_inputs);
        @(posedge core_clk);
        #(0.37 * core_period);
        randomize_core = random_inputs;
        core_rst_n = 0;
        reset_asserted = $realtime;
        wait (flushed);
    endtask

    // the length counts from the assertion, so that a new session can be set up inside the reset
    task automatic release_core_reset(real length);
        realtime remaining = reset_asserted + length * core_period - $realtime;
        if (remaining <= 0)
            fail("bench error: core reset release is already past its time");
        else
            #(remaining);
        core_rst_n = 1;
    endtask

    task automatic ring_reset(int length, bit random_inputs);
        @(posedge ring_clk);
        #(1.3 * core_period);
        randomize_ring = random_inputs;
        ring_rst_n = 0;
        #(length * 10.0 * core_period);
        ring_rst_n = 1;
        randomize_ring = 0;
        ring_in_valid = 0;
        ring_in_data = 0;
        ring_cycles(5);
    endtask

    task automatic wait_chain_ready();
        longint started = cycle;
        while (!chain_ready) begin
            @(posedge core_clk);
            if (cycle - started > 2000) begin
                fail("prefetch_tready never rose after the core reset (configuration reload)");
                finish_run();
            end
        end
    endtask

    // power-up: random inputs, minimum ring reset, longer core reset, configuration once both have ended
    task automatic bring_up(int slot);
        ring_rst_n = 0;
        core_rst_n = 0;
        #(4 * 10.0 * core_period + 0.31 * core_period);
        ring_rst_n = 1;
        randomize_ring = 0;
        ring_in_valid = 0;
        ring_in_data = 0;
        #(20.4 * core_period);
        core_rst_n = 1;
        ring_cycles(5);
        wait_chain_ready();
        configure(slot);
        ring_cycles(30);
    endtask

    function automatic void init_sides();
        for (int side = 0; side < SIDES; side++) begin
            costs_tvalid[side] = 0;
            prefetch_tvalid[side] = 0;
            results_tready[side] = 0;
            writeback_tready[side] = 0;
            scan_in[side] = 0;
            cost_moved[side] = 0;
            prefetch_moved[side] = 0;
            ready_count[side] = 0;
            ready_low_cycle[side] = 0;
            stall_cycle[side] = 0;
            session_accepted[side] = 0;
            prefetch_accepted[side] = 0;
            held_result_valid[side] = 0;
            held_writeback_valid[side] = 0;
            prefetch_stop[side] = -1;
            writeback_hold_place[side] = -1;
            writeback_held[side] = 0;
            figure_start[side] = -1;
            figure_count[side] = 0;
            writeback_paused[side] = 0;
            writeback_phase[side] = 0;
        end
        steady();
    endfunction
