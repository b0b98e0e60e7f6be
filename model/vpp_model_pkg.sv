// Arvensis-VPP reference model

package vpp_model_pkg;

  localparam int FMT_480P = 0, FMT_480I = 1, FMT_576P = 2, FMT_576I = 3;
  localparam int WIDTH = 720;
  localparam int CHROMA_WIDTH = 360;
  localparam int OUT_WIDTH = 1280;
  localparam int OUT_LINES = 720;
  localparam int RECORD_WORDS = 180;

  function automatic bit format_interlaced(int format);
    return format == FMT_480I || format == FMT_576I;
  endfunction

  function automatic int format_source_lines(int format);
    case (format)
      FMT_480P: return 480;
      FMT_480I: return 240;
      FMT_576P: return 576;
      default:  return 288;
    endcase
  endfunction

  function automatic int clamp_int(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return value < 0 ? -value : value;
  endfunction

  // Scaler coefficients, row = phase
  function automatic int scaler_coefficient(int taps, int phase, int k);
    int four[8][4] = '{'{0, 64, 0, 0}, '{-3, 61, 6, 0}, '{-4, 56, 14, -2}, '{-5, 47, 25, -3},
                       '{-4, 36, 36, -4}, '{-3, 25, 47, -5}, '{-2, 14, 56, -4}, '{0, 6, 61, -3}};
    int two[8][2] = '{'{64, 0}, '{56, 8}, '{48, 16}, '{40, 24},
                      '{32, 32}, '{24, 40}, '{16, 48}, '{8, 56}};
    if (taps == 2) return two[phase][k];
    return four[phase][k];
  endfunction

  // Classifier step of a pixel and its right or lower neighbour
  function automatic int classifier_step(int a, int b);
    if (8 * (b - a) > a + b) return 1;
    if (8 * (a - b) > a + b) return -1;
    return 0;
  endfunction

  function automatic int class_of(int k_sum, int l_sum);
    bit k_big = abs_int(k_sum) > 6;
    bit l_big = abs_int(l_sum) > 6;
    if (!k_big && !l_big) return 0;
    if (!k_big) return 1;
    if (!l_big) return 3;
    if ((k_sum > 0) == (l_sum > 0)) return 2;
    return 4;
  endfunction

  // Deinterlacer pair choice: returns the built pixel, pair index in choice
  // (0 for x1-x6, 1 for x2-x5, 2 for x3-x4)
  function automatic int deinterlace_pixel(int x1, int x2, int x3, int x4, int x5, int x6,
                                           output int choice);
    int first[3] = '{x1, x2, x3};
    int second[3] = '{x6, x5, x4};
    int weight[3];
    int order[3] = '{1, 0, 2};
    int best;
    for (int i = 0; i < 3; i++) begin
      int d = abs_int(first[i] - second[i]);
      int m = (first[i] + second[i]) >> 1;
      weight[i] = d << (3 - (m >> 6));
    end
    best = order[0];
    for (int i = 1; i < 3; i++)
      if (weight[order[i]] < weight[best]) best = order[i];
    choice = best;
    return (first[best] + second[best] + 1) >> 1;
  endfunction

  // Colour converter, one channel
  function automatic int convert_channel(bit matrix, int channel, int luma, int blue, int red);
    int c601[3][3] = '{'{1192, 0, 1634}, '{1192, -401, -832}, '{1192, 2066, 0}};
    int c709[3][3] = '{'{1192, 0, 1836}, '{1192, -218, -546}, '{1192, 2163, 0}};
    int y = luma - 16;
    int u = blue - 128;
    int v = red - 128;
    int sum;
    if (matrix)
      sum = c709[channel][0] * y + c709[channel][1] * u + c709[channel][2] * v;
    else
      sum = c601[channel][0] * y + c601[channel][1] * u + c601[channel][2] * v;
    return clamp_int((sum + 128) >>> 8, 0, 1023);
  endfunction

  function automatic int gamma_curve(int low_knot, int high_knot, int value);
    int f = value & 63;
    return low_knot + (((high_knot - low_knot) * f) >>> 6);
  endfunction

  class vpp_picture;
    int format;
    int parity;
    int lines;
    int chroma_lines;
    byte unsigned luma[][];
    byte unsigned cb[][];
    byte unsigned cr[][];

    protected bit record_chroma[];
    protected int record_number[];
    protected int unsigned state;

    function new(int format, int parity, int seed);
      this.format = format;
      this.parity = parity;
      lines = format_source_lines(format);
      chroma_lines = lines / 2;
      state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ (format << 8) ^ (parity << 4);
      if (state == 0) state = 1;
      luma = new[lines];
      foreach (luma[y]) luma[y] = new[WIDTH];
      cb = new[chroma_lines];
      cr = new[chroma_lines];
      foreach (cb[k]) begin
        cb[k] = new[CHROMA_WIDTH];
        cr[k] = new[CHROMA_WIDTH];
      end
      build_order();
      paint_luma();
      paint_chroma();
    endfunction

    function int unsigned next_random();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    // Record order: chroma line k follows luma line min(2k+4, S-1)
    protected function void build_order();
      int count = 0;
      record_chroma = new[lines + chroma_lines];
      record_number = new[lines + chroma_lines];
      for (int y = 0; y < lines; y++) begin
        record_chroma[count] = 0;
        record_number[count] = y;
        count++;
        for (int k = 0; k < chroma_lines; k++)
          if ((2 * k + 4 < lines - 1 ? 2 * k + 4 : lines - 1) == y) begin
            record_chroma[count] = 1;
            record_number[count] = k;
            count++;
          end
      end
    endfunction

    // Pick a second level far enough from the first for a classifier step
    protected function int edge_level(int level);
      int other = random_range(0, 255);
      if (8 * abs_int(other - level) <= other + level)
        other = level < 128 ? level + 60 + random_range(0, 60) : level - 60 - random_range(0, 60);
      return clamp_int(other, 0, 255);
    endfunction

    // Paint each 8x8 block with one pattern, so block artefacts occur at the boundaries
    protected function void paint_luma();
      for (int block_row = 0; block_row < lines / 8; block_row++)
        for (int block_col = 0; block_col < WIDTH / 8; block_col++) begin
          int kind = random_range(0, 11);
          int low = random_range(0, 255);
          int high = edge_level(low);
          int offset = random_range(1, 7);
          int slope_x = random_range(-6, 6);
          int slope_y = random_range(-6, 6);
          for (int r = 0; r < 8; r++)
            for (int c = 0; c < 8; c++) begin
              int y = block_row * 8 + r;
              int x = block_col * 8 + c;
              int value;
              case (kind)
                0, 1:    value = low;
                2:       value = low + (next_random() & 1);
                3:       value = r >= offset ? high : low;
                4:       value = c >= offset ? high : low;
                5:       value = c + r > offset / 2 + 5 ? high : low;
                6:       value = c - r > (offset % 3) - 1 ? high : low;
                7:       value = random_range(0, 255);
                8:       value = low + slope_x * c + slope_y * r;
                9:       value = ((x + y) / 5) % 2 ? high : low;
                10:      value = ((x - y + 1000) / 4) % 2 ? high : low;
                default: value = (x % 3 == 0) ? high : low + random_range(-3, 3);
              endcase
              luma[y][x] = byte'(clamp_int(value, 0, 255));
            end
        end
    endfunction

    // Chroma: ramps, saturated blocks and texture
    protected function void paint_chroma();
      for (int block_row = 0; block_row < (chroma_lines + 7) / 8; block_row++)
        for (int block_col = 0; block_col < CHROMA_WIDTH / 8; block_col++) begin
          int kind = random_range(0, 5);
          int blue = random_range(0, 255);
          int red = random_range(0, 255);
          int extremes[4] = '{0, 16, 240, 255};
          for (int r = 0; r < 8; r++)
            for (int c = 0; c < 8; c++) begin
              int k = block_row * 8 + r;
              int x = block_col * 8 + c;
              int value_blue;
              int value_red;
              if (k >= chroma_lines) continue;
              case (kind)
                0: begin
                  value_blue = blue;
                  value_red = red;
                end
                1: begin
                  value_blue = extremes[blue & 3];
                  value_red = extremes[red & 3];
                end
                2: begin
                  value_blue = (x * 255) / 359;
                  value_red = 255 - (k * 255) / (chroma_lines - 1);
                end
                3: begin
                  value_blue = random_range(0, 255);
                  value_red = random_range(0, 255);
                end
                4: begin
                  value_blue = c >= 4 ? blue : red;
                  value_red = r >= 4 ? blue : red;
                end
                default: begin
                  value_blue = blue + 4 * c - 4 * r;
                  value_red = red - 3 * c + 5 * r;
                end
              endcase
              cb[k][x] = byte'(clamp_int(value_blue, 0, 255));
              cr[k][x] = byte'(clamp_int(value_red, 0, 255));
            end
        end
    endfunction

    function bit [31:0] header_word();
      return {16'hF5A0, 13'd0, parity[0], format[1:0]};
    endfunction

    function int num_records();
      return lines + chroma_lines;
    endfunction

    function bit is_chroma_record(int rec);
      return record_chroma[rec];
    endfunction

    function int record_line(int rec);
      return record_number[rec];
    endfunction

    function bit [31:0] record_word(int rec, int w);
      int line = record_number[rec];
      if (record_chroma[rec])
        return {cr[line][2 * w + 1], cb[line][2 * w + 1], cr[line][2 * w], cb[line][2 * w]};
      return {luma[line][4 * w + 3], luma[line][4 * w + 2], luma[line][4 * w + 1], luma[line][4 * w]};
    endfunction

    function int num_words();
      return 1 + RECORD_WORDS * num_records();
    endfunction

    function bit [31:0] stream_word(int n);
      if (n == 0) return header_word();
      return record_word((n - 1) / RECORD_WORDS, (n - 1) % RECORD_WORDS);
    endfunction
  endclass

  class vpp_head_model;
    int taps;
    bit matrix;
    bit [9:0] knot[3][17];

    protected vpp_picture picture;
    protected int source_lines;
    protected int frame_lines;
    protected int chroma_lines;
    protected int parity;
    protected bit interlaced;

    protected int class_table[][];
    protected int k_table[][];
    protected int l_table[][];
    protected bit class_ready[];
    protected byte unsigned deblocked_plane[][];
    protected bit deblocked_ready[];
    protected byte unsigned frame_plane[][];
    protected bit frame_ready[];

    protected int scaled_line;
    protected byte unsigned scaled_luma[OUT_WIDTH];
    protected byte unsigned scaled_blue[OUT_WIDTH];
    protected byte unsigned scaled_red[OUT_WIDTH];

    function new(int taps = 4);
      this.taps = taps;
      matrix = 0;
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < 17; i++)
          knot[c][i] = 10'(i * 64 > 1023 ? 1023 : i * 64);
      scaled_line = -1;
    endfunction

    function void load(vpp_picture pic);
      picture = pic;
      source_lines = pic.lines;
      chroma_lines = pic.chroma_lines;
      interlaced = format_interlaced(pic.format);
      parity = interlaced ? pic.parity : 0;
      frame_lines = interlaced ? 2 * source_lines : source_lines;
      class_table = new[source_lines / 8];
      k_table = new[source_lines / 8];
      l_table = new[source_lines / 8];
      class_ready = new[source_lines / 8];
      deblocked_plane = new[source_lines];
      deblocked_ready = new[source_lines];
      frame_plane = new[frame_lines];
      frame_ready = new[frame_lines];
      foreach (class_ready[i]) class_ready[i] = 0;
      foreach (deblocked_ready[i]) deblocked_ready[i] = 0;
      foreach (frame_ready[i]) frame_ready[i] = 0;
      scaled_line = -1;
    endfunction

    protected function int raw(int x, int y);
      return picture.luma[clamp_int(y, 0, source_lines - 1)][clamp_int(x, 0, WIDTH - 1)];
    endfunction

    // Classify one block row
    protected function void classify_row(int block_row);
      if (class_ready[block_row]) return;
      class_table[block_row] = new[WIDTH / 8];
      k_table[block_row] = new[WIDTH / 8];
      l_table[block_row] = new[WIDTH / 8];
      for (int block_col = 0; block_col < WIDTH / 8; block_col++) begin
        int k_sum = 0;
        int l_sum = 0;
        for (int r = 0; r < 8; r++)
          for (int c = 0; c < 8; c++) begin
            int x = block_col * 8 + c;
            int y = block_row * 8 + r;
            if (c < 7) k_sum += classifier_step(picture.luma[y][x], picture.luma[y][x + 1]);
            if (r < 7) l_sum += classifier_step(picture.luma[y][x], picture.luma[y + 1][x]);
          end
        k_table[block_row][block_col] = k_sum;
        l_table[block_row][block_col] = l_sum;
        class_table[block_row][block_col] = class_of(k_sum, l_sum);
      end
      class_ready[block_row] = 1;
    endfunction

    function int block_class(int block_row, int block_col);
      classify_row(block_row);
      return class_table[block_row][block_col];
    endfunction

    function int block_k(int block_row, int block_col);
      classify_row(block_row);
      return k_table[block_row][block_col];
    endfunction

    function int block_l(int block_row, int block_col);
      classify_row(block_row);
      return l_table[block_row][block_col];
    endfunction

    protected function int filter_pixel(int x, int y, int block_kind);
      int dx;
      int dy;
      if (x % 8 != 0 && x % 8 != 7 && y % 8 != 0 && y % 8 != 7) return raw(x, y);
      if (block_kind == 0)
        return (4 * raw(x, y)
                + 2 * (raw(x - 1, y) + raw(x + 1, y) + raw(x, y - 1) + raw(x, y + 1))
                + raw(x - 1, y - 1) + raw(x + 1, y - 1) + raw(x - 1, y + 1) + raw(x + 1, y + 1)
                + 8) >> 4;
      case (block_kind)
        1:       begin dx = 1; dy = 0;  end
        2:       begin dx = 1; dy = -1; end
        3:       begin dx = 0; dy = 1;  end
        default: begin dx = 1; dy = 1;  end
      endcase
      return (2 * raw(x - 2 * dx, y - 2 * dy) + 18 * raw(x - dx, y - dy) + 24 * raw(x, y)
              + 18 * raw(x + dx, y + dy) + 2 * raw(x + 2 * dx, y + 2 * dy) + 32) >> 6;
    endfunction

    protected function void deblock_line(int y);
      if (deblocked_ready[y]) return;
      classify_row(y / 8);
      deblocked_plane[y] = new[WIDTH];
      for (int x = 0; x < WIDTH; x++)
        deblocked_plane[y][x] = byte'(filter_pixel(x, y, class_table[y / 8][x / 8]));
      deblocked_ready[y] = 1;
    endfunction

    function byte unsigned deblocked(int y, int x);
      deblock_line(y);
      return deblocked_plane[y][x];
    endfunction

    // Build frame line l
    protected function void build_frame_line(int l);
      int above;
      int below;
      if (frame_ready[l]) return;
      frame_plane[l] = new[WIDTH];
      if (!interlaced || l % 2 == parity) begin
        int y = interlaced ? (l - parity) / 2 : l;
        deblock_line(y);
        frame_plane[l] = deblocked_plane[y];
        frame_ready[l] = 1;
        return;
      end
      above = l - 1;
      below = l + 1;
      if (above < 0) above = below;
      if (below >= frame_lines) below = above;
      above = (above - parity) / 2;
      below = (below - parity) / 2;
      deblock_line(above);
      deblock_line(below);
      for (int x = 0; x < WIDTH; x++) begin
        int choice;
        int left = clamp_int(x - 1, 0, WIDTH - 1);
        int right = clamp_int(x + 1, 0, WIDTH - 1);
        frame_plane[l][x] = byte'(deinterlace_pixel(
            deblocked_plane[above][left], deblocked_plane[above][x], deblocked_plane[above][right],
            deblocked_plane[below][left], deblocked_plane[below][x], deblocked_plane[below][right],
            choice));
      end
      frame_ready[l] = 1;
    endfunction

    function byte unsigned frame_luma(int l, int x);
      build_frame_line(l);
      return frame_plane[l][x];
    endfunction

    protected function int first_tap(int base);
      return taps == 2 ? base : base - 1;
    endfunction

    protected function int luma_base(int o);
      return (o * frame_lines) / OUT_LINES;
    endfunction

    protected function int chroma_base(int o);
      return (o * chroma_lines) / OUT_LINES;
    endfunction

    // Scale output line o to Y, Cb and Cr at 1280 columns
    protected function void scale_line(int o);
      int vertical_luma[WIDTH];
      int vertical_blue[CHROMA_WIDTH];
      int vertical_red[CHROMA_WIDTH];
      int base;
      int phase;
      int tap_line[4];
      if (scaled_line == o) return;

      // Vertical luma
      base = luma_base(o);
      phase = ((o * frame_lines) % OUT_LINES) / 90;
      for (int k = 0; k < taps; k++) begin
        tap_line[k] = clamp_int(first_tap(base) + k, 0, frame_lines - 1);
        build_frame_line(tap_line[k]);
      end
      for (int x = 0; x < WIDTH; x++) begin
        int sum = 0;
        for (int k = 0; k < taps; k++)
          sum += scaler_coefficient(taps, phase, k) * frame_plane[tap_line[k]][x];
        vertical_luma[x] = clamp_int((sum + 32) >>> 6, 0, 255);
      end

      // Vertical chroma
      base = chroma_base(o);
      phase = ((o * chroma_lines) % OUT_LINES) / 90;
      for (int k = 0; k < taps; k++)
        tap_line[k] = clamp_int(first_tap(base) + k, 0, chroma_lines - 1);
      for (int x = 0; x < CHROMA_WIDTH; x++) begin
        int sum_blue = 0;
        int sum_red = 0;
        for (int k = 0; k < taps; k++) begin
          sum_blue += scaler_coefficient(taps, phase, k) * picture.cb[tap_line[k]][x];
          sum_red += scaler_coefficient(taps, phase, k) * picture.cr[tap_line[k]][x];
        end
        vertical_blue[x] = clamp_int((sum_blue + 32) >>> 6, 0, 255);
        vertical_red[x] = clamp_int((sum_red + 32) >>> 6, 0, 255);
      end

      // Horizontal pass
      for (int j = 0; j < OUT_WIDTH; j++) begin
        int n = 9 * j;
        int luma_sum = 0;
        int blue_sum = 0;
        int red_sum = 0;
        int luma_phase = (n & 15) >> 1;
        int chroma_phase = (n & 31) >> 2;
        for (int k = 0; k < taps; k++) begin
          int luma_x = clamp_int(first_tap(n >> 4) + k, 0, WIDTH - 1);
          int chroma_x = clamp_int(first_tap(n >> 5) + k, 0, CHROMA_WIDTH - 1);
          luma_sum += scaler_coefficient(taps, luma_phase, k) * vertical_luma[luma_x];
          blue_sum += scaler_coefficient(taps, chroma_phase, k) * vertical_blue[chroma_x];
          red_sum += scaler_coefficient(taps, chroma_phase, k) * vertical_red[chroma_x];
        end
        scaled_luma[j] = byte'(clamp_int((luma_sum + 32) >>> 6, 0, 255));
        scaled_blue[j] = byte'(clamp_int((blue_sum + 32) >>> 6, 0, 255));
        scaled_red[j] = byte'(clamp_int((red_sum + 32) >>> 6, 0, 255));
      end
      scaled_line = o;
    endfunction

    // Scaled Y (plane 0), Cb (1) or Cr (2) ahead of the colour converter
    function int scaled_sample(int plane, int o, int j);
      scale_line(o);
      if (plane == 1) return scaled_blue[j];
      if (plane == 2) return scaled_red[j];
      return scaled_luma[j];
    endfunction

    function bit [29:0] pixel(int o, int j);
      int channel_value[3];
      scale_line(o);
      for (int c = 0; c < 3; c++) begin
        int value = convert_channel(matrix, c, scaled_luma[j], scaled_blue[j], scaled_red[j]);
        channel_value[c] = gamma_curve(knot[c][value >> 6], knot[c][(value >> 6) + 1], value);
      end
      return {channel_value[0][9:0], channel_value[1][9:0], channel_value[2][9:0]};
    endfunction

    function bit [31:0] egress_word(int o, int j);
      return {j == 0 && o == 0, j == 0, pixel(o, j)};
    endfunction

    // Deblocked source line of a frame line tap: field line at or above it
    protected function int field_line_at_or_above(int l);
      if (!interlaced) return l;
      if (l % 2 == parity) return (l - parity) / 2;
      return clamp_int((l - 1 - parity) / 2, 0, source_lines - 1);
    endfunction

    protected function int field_line_at_or_below(int l);
      if (!interlaced) return l;
      if (l % 2 == parity) return (l - parity) / 2;
      return clamp_int((l + 1 - parity) / 2, 0, source_lines - 1);
    endfunction

    function int lowest_needed(int o);
      int line = clamp_int(first_tap(luma_base(o)), 0, frame_lines - 1);
      return field_line_at_or_above(line);
    endfunction

    function int highest_needed(int o);
      int line = clamp_int(first_tap(luma_base(o)) + taps - 1, 0, frame_lines - 1);
      return field_line_at_or_below(line);
    endfunction

    function int chroma_lowest_needed(int o);
      return clamp_int(first_tap(chroma_base(o)), 0, chroma_lines - 1);
    endfunction

    function int chroma_highest_needed(int o);
      return clamp_int(first_tap(chroma_base(o)) + taps - 1, 0, chroma_lines - 1);
    endfunction
  endclass

endpackage
