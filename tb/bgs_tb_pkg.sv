// Testbench reference model
package bgs_tb_pkg;

  typedef struct packed {
    logic [3:0]  valid;
    logic [15:0] pixel;
    logic [23:0] bin;
    logic [3:0]  gate;
    logic        row_end;
    logic [5:0]  row;
  } event_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [5:0]   row;
    logic         last;
  } hist_beat_t;

  localparam longint unsigned P_MAX = 64'h7F_FFFF;
  localparam longint unsigned ONE = 64'h80_0000;

  // Random source
  // An own generator keeps every run reproducible from its seed alone, whatever the
  // simulator does with $urandom.
  class bgs_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      bit [63:0] mixed;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      mixed = state * 64'h2545_F491_4F6C_DD1D;
      return mixed[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef struct packed {
    logic [3:0] pixel;
    logic [5:0] bin;
    logic       gate;
  } lane_event_t;

  // Event beats of the test rows
  class bgs_stimulus;
    bgs_random rng;
    event_beat_t beats [$];
    lane_event_t lanes [4][$];

    function new(bgs_random source);
      rng = source;
    endfunction

    function event_beat_t junk_beat();
      event_beat_t beat;
      beat.valid = 4'(rng.next());
      beat.pixel = 16'(rng.next());
      beat.bin = 24'(rng.next());
      beat.gate = 4'(rng.next());
      beat.row_end = rng.chance(30);
      beat.row = 6'(rng.next());
      return beat;
    endfunction

    function event_beat_t empty_beat();
      event_beat_t beat = junk_beat();
      beat.valid = 4'b0;
      beat.row_end = 1'b0;
      return beat;
    endfunction

    function event_beat_t with_event(event_beat_t beat, int lane, int pixel, int bin, bit gate);
      event_beat_t result = beat;
      result.valid[lane] = 1'b1;
      result.pixel[4*lane +: 4] = 4'(pixel);
      result.bin[6*lane +: 6] = 6'(bin);
      result.gate[lane] = gate;
      return result;
    endfunction

    function event_beat_t with_row_end(event_beat_t beat, int row);
      event_beat_t result = beat;
      result.row_end = 1'b1;
      result.row = 6'(row);
      return result;
    endfunction

    function void push(event_beat_t beat);
      beats.push_back(beat);
    endfunction

    function void row_end(int row);
      push(with_row_end(empty_beat(), row));
    endfunction

    function void lane_event(int lane, int pixel, int bin, bit gate);
      lane_event_t entry;
      entry.pixel = 4'(pixel);
      entry.bin = 6'(bin);
      entry.gate = gate;
      lanes[lane].push_back(entry);
    endfunction

    // Zip the four lane lists into beats, the last beat carrying the row end when asked
    function void zip(int row, bit end_with_last);
      int length = 0;
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane].size() > length)
          length = lanes[lane].size();
      for (int index = 0; index < length; index++) begin
        event_beat_t beat = empty_beat();
        for (int lane = 0; lane < 4; lane++)
          if (index < lanes[lane].size())
            beat = with_event(beat, lane, lanes[lane][index].pixel, lanes[lane][index].bin, lanes[lane][index].gate);
        if (end_with_last && index == length - 1)
          beat = with_row_end(beat, row);
        push(beat);
      end
      if (!end_with_last || length == 0)
        row_end(row);
      for (int lane = 0; lane < 4; lane++)
        lanes[lane].delete();
    endfunction

    // Random row with hot spots that give hits at short distances
    function void random_row(int row, int length, int density, int gate_percent, int hot_percent, bit end_events);
      int hot_pixel [4];
      int hot_bin [4];
      for (int lane = 0; lane < 4; lane++) begin
        hot_pixel[lane] = rng.below(16);
        hot_bin[lane] = rng.below(64);
      end
      for (int index = 0; index < length; index++) begin
        event_beat_t beat = empty_beat();
        for (int lane = 0; lane < 4; lane++) begin
          int pixel;
          int bin;
          if (rng.chance(3)) begin
            hot_pixel[lane] = rng.below(16);
            hot_bin[lane] = rng.below(64);
          end
          if (!rng.chance(density))
            continue;
          if (rng.chance(hot_percent)) begin
            pixel = hot_pixel[lane];
            bin = rng.chance(50) ? hot_bin[lane] : hot_bin[lane] ^ 1;
          end else begin
            pixel = rng.below(16);
            bin = rng.below(64);
          end
          beat = with_event(beat, lane, pixel, bin, rng.chance(gate_percent));
        end
        if (index == length - 1 && end_events)
          beat = with_row_end(beat, row);
        push(beat);
      end
      if (length == 0 || !end_events)
        row_end(row);
    endfunction

    // Four events every beat: random hits, runs on one bin, on one word and out of the gate
    function void workload_row(int row, int length);
      int kind [4];
      int left [4];
      int pixel [4];
      int bin [4];
      for (int lane = 0; lane < 4; lane++)
        left[lane] = 0;
      for (int index = 0; index < length; index++) begin
        event_beat_t beat = empty_beat();
        for (int lane = 0; lane < 4; lane++) begin
          if (left[lane] == 0) begin
            int pick = rng.below(100);
            kind[lane] = pick < 50 ? 0 : pick < 70 ? 1 : pick < 90 ? 2 : 3;
            left[lane] = rng.range(3, 12);
            pixel[lane] = rng.below(16);
            bin[lane] = rng.below(64);
          end
          left[lane]--;
          case (kind[lane])
            0: beat = with_event(beat, lane, rng.below(16), rng.below(64), rng.chance(80));
            1: beat = with_event(beat, lane, pixel[lane], bin[lane], 1'b1);
            2: beat = with_event(beat, lane, pixel[lane], (bin[lane] & 62) | rng.below(2), 1'b1);
            default: beat = with_event(beat, lane, pixel[lane], bin[lane], 1'b0);
          endcase
        end
        if (index == length - 1)
          beat = with_row_end(beat, row);
        push(beat);
      end
    endfunction

    // Distinct words around one beat position, and one ambient count a pixel
    function void stall_row(int row, int position);
      for (int lane = 0; lane < 4; lane++) begin
        for (int pixel = 0; pixel < 16; pixel++)
          lane_event(lane, pixel, rng.below(64), 1'b0);
        for (int beat = position - 2; beat <= position + 2; beat++) begin
          if (beat < 0 || beat > 511)
            continue;
          repeat (3 + (beat + lane) % 5)
            lane_event(lane, beat / 32, 2 * (beat % 32), 1'b1);
          repeat (3 + (beat + 2 * lane + 1) % 4)
            lane_event(lane, beat / 32, 2 * (beat % 32) + 1, 1'b1);
        end
      end
      zip(row, 1'b1);
    endfunction

    // Hits at distances 1 to 4 on one bin and on the other half of its word
    function void distance_row(int row, int gap_shift);
      for (int lane = 0; lane < 4; lane++) begin
        for (int distance = 1; distance <= 4; distance++) begin
          for (int half = 0; half < 2; half++) begin
            for (int gap = 0; gap < 4; gap++) begin
              int pixel = rng.below(16);
              int bin = rng.below(64);
              int gap_kind = (gap + lane + gap_shift) % 4;
              lane_event(lane, pixel, bin, 1'b1);
              for (int step = 1; step < distance; step++) begin
                case (gap_kind)
                  0: lane_event(lane, rng.below(16), rng.below(64), 1'b0);
                  1: lane_event(lane, pixel, bin, 1'b0);
                  2: lane_event(lane, pixel, bin ^ 2, 1'b1);
                  default: lane_event(lane, pixel ^ 1, bin, 1'b1);
                endcase
              end
              lane_event(lane, pixel, half ? bin ^ 1 : bin, 1'b1);
              repeat (5)
                lane_event(lane, rng.below(16), rng.below(64), 1'b0);
            end
          end
        end
      end
      zip(row, 1'b1);
    endfunction

    // Runs and mixed short-distance patterns on one word
    function void run_row(int row);
      for (int lane = 0; lane < 4; lane++) begin
        int pixel = rng.below(16);
        int bin = rng.below(32) * 2;
        repeat (24)
          lane_event(lane, pixel, bin, 1'b1);
        repeat (24)
          lane_event(lane, pixel, bin + rng.below(2), 1'b1);
        for (int index = 0; index < 12; index++) begin
          lane_event(lane, pixel, bin + (index % 2), 1'b1);
          lane_event(lane, pixel, bin, 1'b0);
        end
        for (int index = 0; index < 200; index++) begin
          if (rng.chance(70))
            lane_event(lane, pixel, bin + rng.below(4), rng.chance(85));
          else
            lane_event(lane, rng.below(16), rng.below(64), 1'b1);
        end
      end
      zip(row, 1'b1);
    endfunction

    // The last events of one row repeated at the start of the next
    function void boundary_rows(int row, int before_end, int after_start, bit other_half);
      event_beat_t last_events = empty_beat();
      event_beat_t beat;
      for (int lane = 0; lane < 4; lane++)
        last_events = with_event(last_events, lane, rng.below(16), rng.below(64), 1'b1);
      random_row(row, 60, 80, 80, 50, 1'b0);
      void'(beats.pop_back());
      repeat (3)
        push(last_events);
      if (before_end == 0) begin
        push(with_row_end(last_events, row));
      end else begin
        push(last_events);
        repeat (before_end - 1)
          push(empty_beat());
        push(with_row_end(empty_beat(), row));
      end
      repeat (after_start)
        push(empty_beat());
      beat = last_events;
      if (other_half)
        for (int lane = 0; lane < 4; lane++)
          beat.bin[6*lane] = !beat.bin[6*lane];
      push(beat);
      random_row((row + 1) % 64, 20, 50, 90, 50, 1'b1);
    endfunction

    // Events on columns 0, 15, 16, 47, 48 and 63 over the whole bin range
    function void edge_row(int row);
      int columns [6] = '{0, 15, 16, 47, 48, 63};
      for (int index = 0; index < 6; index++) begin
        int lane = columns[index] / 16;
        int pixel = columns[index] % 16;
        repeat (rng.range(2, 10))
          lane_event(lane, pixel, rng.below(64), 1'b0);
        for (int bin = 0; bin < 64; bin += 1 + rng.below(4))
          repeat (rng.range(1, 6))
            lane_event(lane, pixel, bin, 1'b1);
        lane_event(lane, pixel, 0, 1'b1);
        lane_event(lane, pixel, 63, 1'b1);
      end
      for (int lane = 0; lane < 4; lane++)
        repeat (40)
          lane_event(lane, rng.below(16), rng.below(64), rng.chance(50));
      zip(row, 1'b1);
    endfunction

    // One ambient count on every pixel, and height events in every bin of one pixel a lane
    function void floor_row(int row, int pixel, int height);
      for (int lane = 0; lane < 4; lane++) begin
        for (int column = 0; column < 16; column++)
          lane_event(lane, column, rng.below(64), 1'b0);
        repeat (height)
          for (int bin = 0; bin < 64; bin++)
            lane_event(lane, pixel, bin, 1'b1);
      end
      zip(row, 1'b1);
    endfunction

    // Counts past 65535 on columns 15 and 16, bins past 65535 on columns 47 and 48
    function void saturation_row(int row, int events);
      for (int index = 0; index < events; index++) begin
        lane_event(0, 15, rng.below(64), 1'b0);
        lane_event(1, 0, rng.below(64), 1'b0);
        lane_event(2, 15, 63, 1'b1);
        lane_event(3, 0, index < events - 40 ? 0 : 1, 1'b1);
      end
      zip(row, 1'b1);
    endfunction
  endclass

  function automatic int clamp_index(int value);
    if (value < 0)
      return 0;
    if (value > 63)
      return 63;
    return value;
  endfunction

  // Reference of the block's behaviour
  class bgs_model;
    int generators;
    bit [15:0] histogram [4][16][64];
    bit [15:0] counts [64];
    bit [15:0] ambient [64][64];
    bit [15:0] background [64];
    longint unsigned p_of [64];
    longint unsigned sum_of [64];
    hist_beat_t beats [$];

    function new();
      generators = 4;
      clear_all();
    endfunction

    function void clear_all();
      for (int lane = 0; lane < 4; lane++)
        for (int pixel = 0; pixel < 16; pixel++)
          for (int bin = 0; bin < 64; bin++)
            histogram[lane][pixel][bin] = 0;
      for (int row = 0; row < 64; row++)
        for (int column = 0; column < 64; column++)
          ambient[row][column] = 0;
      for (int column = 0; column < 64; column++)
        counts[column] = 0;
      beats.delete();
    endfunction

    // Count the events of one accepted beat
    function int accept(event_beat_t beat);
      int events = 0;
      for (int lane = 0; lane < 4; lane++) begin
        int pixel;
        int bin;
        if (!beat.valid[lane])
          continue;
        events++;
        pixel = beat.pixel[4*lane +: 4];
        bin = beat.bin[6*lane +: 6];
        if (beat.gate[lane]) begin
          if (histogram[lane][pixel][bin] != 16'hFFFF)
            histogram[lane][pixel][bin]++;
        end else begin
          if (counts[16*lane + pixel] != 16'hFFFF)
            counts[16*lane + pixel]++;
        end
      end
      return events;
    endfunction

    function longint unsigned box_sum(int row, int column);
      longint unsigned sum = 0;
      for (int dr = -1; dr <= 1; dr++) begin
        for (int dc = -1; dc <= 1; dc++) begin
          int r = clamp_index(row + dr);
          int c = clamp_index(column + dc);
          if (r == row)
            sum += counts[c];
          else
            sum += ambient[r][c];
        end
      end
      return sum;
    endfunction

    function longint unsigned probability(longint unsigned sum, longint unsigned recip);
      longint unsigned p = (sum * recip) >> 9;
      if (p > P_MAX)
        p = P_MAX;
      return p;
    endfunction

    // Fill background[] with Er_k of one pixel
    function void expected_background(longint unsigned p_raw, longint unsigned shots);
      longint unsigned q_raw;
      longint unsigned q2;
      longint unsigned q4;
      longint unsigned e [64];
      q_raw = ONE - p_raw;
      if (q_raw > P_MAX)
        q_raw = P_MAX;
      e[0] = (shots * p_raw) >> 15;
      q2 = (q_raw * q_raw) >> 23;
      e[1] = (e[0] * q_raw) >> 23;
      if (generators == 4) begin
        q4 = (q2 * q2) >> 23;
        e[2] = (e[0] * q2) >> 23;
        e[3] = (e[1] * q2) >> 23;
        for (int k = 4; k < 64; k++)
          e[k] = (e[k-4] * q4) >> 23;
      end else begin
        for (int k = 2; k < 64; k++)
          e[k] = (e[k-2] * q2) >> 23;
      end
      for (int k = 0; k < 64; k++)
        background[k] = 16'((e[k] + 128) >> 8);
    endfunction

    // Drain one row into beats[], then store the counts and clear the row
    function void drain(int row, bit [31:0] recip, bit [15:0] shots);
      bit [15:0] result [64][64];
      for (int column = 0; column < 64; column++) begin
        int lane = column / 16;
        int pixel = column % 16;
        sum_of[column] = box_sum(row, column);
        p_of[column] = probability(sum_of[column], recip);
        expected_background(p_of[column], shots);
        for (int k = 0; k < 64; k++) begin
          bit [15:0] h = histogram[lane][pixel][k];
          result[column][k] = (h > background[k]) ? h - background[k] : 16'd0;
        end
      end
      beats.delete();
      for (int beat = 0; beat < 512; beat++) begin
        hist_beat_t out;
        int word = beat % 32;
        int pixel = beat / 32;
        out.data = '0;
        for (int lane = 0; lane < 4; lane++) begin
          out.data[32*lane +: 16] = result[16*lane + pixel][2*word];
          out.data[32*lane + 16 +: 16] = result[16*lane + pixel][2*word + 1];
        end
        out.row = 6'(row);
        out.last = (beat == 511);
        beats.push_back(out);
      end
      for (int column = 0; column < 64; column++) begin
        ambient[row][column] = counts[column];
        counts[column] = 0;
      end
      for (int lane = 0; lane < 4; lane++)
        for (int pixel = 0; pixel < 16; pixel++)
          for (int bin = 0; bin < 64; bin++)
            histogram[lane][pixel][bin] = 0;
    endfunction
  endclass

endpackage
