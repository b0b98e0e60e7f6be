// Reference model self-check

module model_check_tb;
  import vpp_model_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic expect_equal(string name, longint seen, longint expected);
    if (seen == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: seen %0d, expected %0d", name, seen, expected);
    end
  endtask

  // Fill a whole picture with one level
  function automatic void fill_picture(vpp_picture picture, int luma, int blue, int red);
    foreach (picture.luma[y, x]) picture.luma[y][x] = byte'(luma);
    foreach (picture.cb[k, x]) begin
      picture.cb[k][x] = byte'(blue);
      picture.cr[k][x] = byte'(red);
    end
  endfunction

  // Vertical then horizontal filter at j = 0 of a picture that is constant along x
  function automatic int filter_taps(int c0, int c1, int c2, int c3, int s0, int s1, int s2, int s3);
    int sum = c0 * s0 + c1 * s1 + c2 * s2 + c3 * s3 + 32;
    sum = sum >>> 6;
    return sum < 0 ? 0 : (sum > 255 ? 255 : sum);
  endfunction

  task automatic check_stream_order(int format);
    vpp_picture picture = new(format, 0, 3);
    int source_lines = picture.lines;
    int chroma_lines = picture.chroma_lines;
    int position[int];
    int last_luma = -1;
    expect_equal($sformatf("fmt%0d records", format), picture.num_records(), source_lines + chroma_lines);
    expect_equal($sformatf("fmt%0d words", format), picture.num_words(), 1 + 180 * (source_lines + chroma_lines));
    for (int rec = 0; rec < picture.num_records(); rec++) begin
      if (!picture.is_chroma_record(rec)) begin
        expect_equal($sformatf("fmt%0d luma order at %0d", format, rec), picture.record_line(rec), last_luma + 1);
        last_luma = picture.record_line(rec);
      end else begin
        int k = picture.record_line(rec);
        int after = 2 * k + 4 < source_lines - 1 ? 2 * k + 4 : source_lines - 1;
        expect_equal($sformatf("fmt%0d chroma %0d after luma", format, k), last_luma, after);
        if (picture.is_chroma_record(rec - 1))
          expect_equal($sformatf("fmt%0d chroma %0d order", format, k), picture.record_line(rec - 1), k - 1);
        position[k] = rec;
      end
    end
    expect_equal($sformatf("fmt%0d chroma count", format), position.num(), chroma_lines);
  endtask

  initial begin
    vpp_picture picture;
    vpp_head_model head;
    int choice;
    int value;

    // Stream order and record layout
    $display("stream order");
    check_stream_order(FMT_480P);
    check_stream_order(FMT_480I);
    check_stream_order(FMT_576P);
    check_stream_order(FMT_576I);
    picture = new(FMT_480P, 0, 3);
    expect_equal("480p luma 0..4, chroma 0", picture.is_chroma_record(5), 1);
    expect_equal("480p record 6 is luma 5", picture.record_line(6), 5);
    expect_equal("480p record 8 is chroma 1", picture.is_chroma_record(8) && picture.record_line(8) == 1, 1);
    picture = new(FMT_576I, 1, 3);
    expect_equal("576i last record chroma 143", picture.record_line(431), 143);
    expect_equal("576i record 429 is luma 287", !picture.is_chroma_record(429) && picture.record_line(429) == 287, 1);
    expect_equal("576i header", picture.header_word(), 32'hF5A0_0007);
    picture = new(FMT_480I, 1, 3);
    expect_equal("480i bottom header", picture.header_word(), 32'hF5A0_0005);
    picture.luma[2][8] = 8'h11;
    picture.luma[2][9] = 8'h22;
    picture.luma[2][10] = 8'h33;
    picture.luma[2][11] = 8'h44;
    expect_equal("luma word packing", picture.record_word(2, 2), 32'h4433_2211);
    expect_equal("stream word of luma 2", picture.stream_word(1 + 180 * 2 + 2), 32'h4433_2211);
    picture.cb[0][4] = 8'hA1;
    picture.cr[0][4] = 8'hB2;
    picture.cb[0][5] = 8'hC3;
    picture.cr[0][5] = 8'hD4;
    expect_equal("chroma word packing", picture.record_word(5, 2), 32'hD4C3_B2A1);

    // Classes and deblocking on typed-in blocks
    $display("classifier and deblocking");
    picture = new(FMT_480P, 0, 1);
    fill_picture(picture, 100, 128, 128);
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++) begin
        picture.luma[16 + r][16 + c] = byte'(100 + ((16 + c + 2 * (16 + r)) % 4));
        picture.luma[r][8 + c] = byte'(r < 4 ? 50 : 150);
        picture.luma[r][16 + c] = byte'(c < 5 ? 200 : 40);
        picture.luma[r][24 + c] = byte'(c + r <= 7 ? 30 : 220);
        picture.luma[r][40 + c] = byte'(c > r ? 200 : 60);
      end
    picture.luma[0][15] = 80;
    head = new();
    head.load(picture);
    expect_equal("flat K", head.block_k(2, 2), 0);
    expect_equal("flat L", head.block_l(2, 2), 0);
    expect_equal("flat class", head.block_class(2, 2), 0);
    expect_equal("flat mask (16,16)", head.deblocked(16, 16), 101);
    expect_equal("flat mask (23,20)", head.deblocked(20, 23), 101);
    expect_equal("flat interior (20,20)", head.deblocked(20, 20), 100);
    expect_equal("plain block class", head.block_class(0, 0), 0);
    expect_equal("plain block (0,0)", head.deblocked(0, 0), 100);
    expect_equal("0 deg K", head.block_k(0, 1), 1);
    expect_equal("0 deg L", head.block_l(0, 1), 7);
    expect_equal("0 deg class", head.block_class(0, 1), 1);
    expect_equal("0 deg (14,0)", head.deblocked(0, 14), 63);
    expect_equal("0 deg (8,4)", head.deblocked(4, 8), 134);
    expect_equal("0 deg interior (10,3)", head.deblocked(3, 10), 50);
    expect_equal("90 deg K", head.block_k(0, 2), -8);
    expect_equal("90 deg L", head.block_l(0, 2), 0);
    expect_equal("90 deg class", head.block_class(0, 2), 3);
    expect_equal("90 deg (16,0)", head.deblocked(0, 16), 200);
    expect_equal("90 deg (21,7)", head.deblocked(7, 21), 59);
    expect_equal("45 deg K", head.block_k(0, 3), 7);
    expect_equal("45 deg L", head.block_l(0, 3), 7);
    expect_equal("45 deg class", head.block_class(0, 3), 2);
    expect_equal("45 deg (24,7)", head.deblocked(7, 24), 52);
    expect_equal("45 deg (28,7)", head.deblocked(7, 28), 183);
    expect_equal("135 deg K", head.block_k(0, 5), 7);
    expect_equal("135 deg L", head.block_l(0, 5), -7);
    expect_equal("135 deg class", head.block_class(0, 5), 4);
    expect_equal("135 deg (40,0)", head.deblocked(0, 40), 73);
    expect_equal("135 deg (47,3)", head.deblocked(3, 47), 169);

    // Deinterlacer pair choice and tie order
    $display("deinterlacer");
    value = deinterlace_pixel(20, 200, 60, 60, 10, 20, choice);
    expect_equal("x1x6 before x3x4", value, 20);
    expect_equal("x1x6 before x3x4 choice", choice, 0);
    value = deinterlace_pixel(10, 50, 90, 90, 50, 10, choice);
    expect_equal("three-way tie", value, 50);
    value = deinterlace_pixel(0, 100, 30, 31, 0, 100, choice);
    expect_equal("x3x4 chosen", value, 31);
    expect_equal("x3x4 choice", choice, 2);
    value = deinterlace_pixel(200, 10, 100, 150, 16, 240, choice);
    expect_equal("weighted x1x6", value, 220);
    value = deinterlace_pixel(0, 64, 128, 144, 72, 200, choice);
    expect_equal("x2x5 before x3x4", value, 68);
    value = deinterlace_pixel(192, 0, 50, 150, 1, 200, choice);
    expect_equal("x2x5 before x1x6", value, 1);

    // Deinterlaced frame lines of both parities
    picture = new(FMT_480I, 1, 5);
    fill_picture(picture, 90, 128, 128);
    picture.luma[1][2] = 20;
    picture.luma[1][3] = 200;
    picture.luma[1][4] = 60;
    picture.luma[2][2] = 60;
    picture.luma[2][3] = 10;
    picture.luma[2][4] = 20;
    head = new();
    head.load(picture);
    expect_equal("bottom field line 4 built", head.frame_luma(4, 3), 20);
    expect_equal("bottom field line 3 passed", head.frame_luma(3, 3), 200);
    expect_equal("bottom field line 5 passed", head.frame_luma(5, 4), 20);
    picture = new(FMT_480I, 1, 6);
    head.load(picture);
    for (int x = 0; x < 720; x += 37) begin
      expect_equal($sformatf("bottom line 0 from below x%0d", x), head.frame_luma(0, x), head.deblocked(0, x));
      expect_equal($sformatf("bottom line 479 x%0d", x), head.frame_luma(479, x), head.deblocked(239, x));
    end
    picture = new(FMT_480I, 0, 6);
    head.load(picture);
    for (int x = 0; x < 720; x += 37) begin
      expect_equal($sformatf("top line 2 x%0d", x), head.frame_luma(2, x), head.deblocked(1, x));
      expect_equal($sformatf("top line 479 from above x%0d", x), head.frame_luma(479, x), head.deblocked(239, x));
    end

    // Scaler positions and phases
    $display("scaler");
    picture = new(FMT_480P, 0, 7);
    for (int y = 0; y < 480; y++)
      for (int x = 0; x < 720; x++)
        picture.luma[y][x] = byte'(x < 4 ? (y * 37) % 256 : (x * 11 + y * 3) % 256);
    head = new();
    head.load(picture);
    expect_equal("480 o1 phase 5", head.scaled_sample(0, 1, 0),
                 filter_taps(-3, 25, 47, -5, head.frame_luma(0, 0), head.frame_luma(0, 0),
                             head.frame_luma(1, 0), head.frame_luma(2, 0)));
    expect_equal("480 o2 base 1 phase 2", head.scaled_sample(0, 2, 0),
                 filter_taps(-4, 56, 14, -2, head.frame_luma(0, 0), head.frame_luma(1, 0),
                             head.frame_luma(2, 0), head.frame_luma(3, 0)));
    expect_equal("480 o3 base 2 phase 0", head.scaled_sample(0, 3, 0), head.frame_luma(2, 0));
    expect_equal("480 o719 base 479 phase 2", head.scaled_sample(0, 719, 0),
                 filter_taps(-4, 68, 0, 0, head.frame_luma(478, 0), head.frame_luma(479, 0), 0, 0));
    expect_equal("480 lo(2)", head.lowest_needed(2), 0);
    expect_equal("480 hi(2)", head.highest_needed(2), 3);
    expect_equal("480 chroma lo(3)", head.chroma_lowest_needed(3), 0);
    expect_equal("480 chroma hi(3)", head.chroma_highest_needed(3), 3);
    expect_equal("480 chroma hi(719)", head.chroma_highest_needed(719), 239);

    // Horizontal positions on output line 3 (a copy of frame line 2)
    expect_equal("j1 base 0 phase 4", head.scaled_sample(0, 3, 1),
                 filter_taps(-4, 36, 36, -4, head.frame_luma(2, 0), head.frame_luma(2, 0),
                             head.frame_luma(2, 1), head.frame_luma(2, 2)));
    expect_equal("j3 base 1 phase 5", head.scaled_sample(0, 3, 3),
                 filter_taps(-3, 25, 47, -5, head.frame_luma(2, 0), head.frame_luma(2, 1),
                             head.frame_luma(2, 2), head.frame_luma(2, 3)));
    expect_equal("j1279 base 719 phase 3", head.scaled_sample(0, 3, 1279),
                 filter_taps(-5, 69, 0, 0, head.frame_luma(2, 718), head.frame_luma(2, 719), 0, 0));
    expect_equal("chroma j3 base 0 phase 6", head.scaled_sample(1, 3, 3),
                 filter_taps(-2, 14, 56, -4, picture.cb[1][0], picture.cb[1][0], picture.cb[1][1], picture.cb[1][2]));
    expect_equal("chroma j1279 base 359 phase 5", head.scaled_sample(2, 3, 1279),
                 filter_taps(-3, 67, 0, 0, picture.cr[1][358], picture.cr[1][359], 0, 0));

    picture = new(FMT_576P, 0, 8);
    head.load(picture);
    expect_equal("576 o1 phase 6", head.scaled_sample(0, 1, 0),
                 filter_taps(-2, 14, 56, -4, head.frame_luma(0, 0), head.frame_luma(0, 0),
                             head.frame_luma(1, 0), head.frame_luma(2, 0)));
    expect_equal("576 o4 base 3 phase 1", head.scaled_sample(0, 4, 0),
                 filter_taps(-3, 61, 6, 0, head.frame_luma(2, 0), head.frame_luma(3, 0),
                             head.frame_luma(4, 0), head.frame_luma(5, 0)));
    expect_equal("576 o719 base 575 phase 1", head.scaled_sample(0, 719, 0),
                 filter_taps(-3, 67, 0, 0, head.frame_luma(574, 0), head.frame_luma(575, 0), 0, 0));
    expect_equal("576 lo(4)", head.lowest_needed(4), 2);
    expect_equal("576 hi(4)", head.highest_needed(4), 5);
    expect_equal("576 chroma lo(719)", head.chroma_lowest_needed(719), 286);
    expect_equal("576 chroma hi(719)", head.chroma_highest_needed(719), 287);
    expect_equal("576 chroma o4 base 1 phase 4", head.scaled_sample(1, 4, 0),
                 filter_taps(-4, 36, 36, -4, picture.cb[0][0], picture.cb[1][0], picture.cb[2][0], picture.cb[3][0]));

    picture = new(FMT_576I, 0, 9);
    head.load(picture);
    expect_equal("576i top lo(4)", head.lowest_needed(4), 1);
    expect_equal("576i top hi(4)", head.highest_needed(4), 3);
    expect_equal("576i chroma o1 phase 1", head.scaled_sample(1, 1, 0),
                 filter_taps(-3, 61, 6, 0, picture.cb[0][0], picture.cb[0][0], picture.cb[1][0], picture.cb[2][0]));
    expect_equal("576i chroma o5 base 1 phase 0", head.scaled_sample(2, 5, 0), picture.cr[1][0]);
    picture = new(FMT_576I, 1, 9);
    head.load(picture);
    expect_equal("576i bottom lo(4)", head.lowest_needed(4), 0);
    expect_equal("576i bottom hi(4)", head.highest_needed(4), 2);
    picture = new(FMT_480I, 0, 10);
    head.load(picture);
    expect_equal("480i chroma o3 phase 4", head.scaled_sample(1, 3, 0),
                 filter_taps(-4, 36, 36, -4, picture.cb[0][0], picture.cb[0][0], picture.cb[1][0], picture.cb[2][0]));

    // Two-tap scaler
    head = new(2);
    picture = new(FMT_576P, 0, 8);
    head.load(picture);
    expect_equal("2-tap 576 o4 base 3 phase 1", head.scaled_sample(0, 4, 0),
                 filter_taps(56, 8, 0, 0, head.frame_luma(3, 0), head.frame_luma(4, 0), 0, 0));
    expect_equal("2-tap 576 lo(4)", head.lowest_needed(4), 3);
    expect_equal("2-tap 576 hi(4)", head.highest_needed(4), 4);

    // Colour converter
    $display("colour converter");
    expect_equal("601 black R", convert_channel(0, 0, 16, 128, 128), 0);
    expect_equal("601 white G", convert_channel(0, 1, 235, 128, 128), 1020);
    expect_equal("601 R", convert_channel(0, 0, 100, 90, 200), 851);
    expect_equal("601 G", convert_channel(0, 1, 100, 90, 200), 217);
    expect_equal("601 B", convert_channel(0, 2, 100, 90, 200), 84);
    expect_equal("709 R", convert_channel(1, 0, 100, 90, 200), 908);
    expect_equal("709 G", convert_channel(1, 1, 100, 90, 200), 270);
    expect_equal("709 B", convert_channel(1, 2, 100, 90, 200), 70);
    expect_equal("601 R clamp high", convert_channel(0, 0, 235, 128, 255), 1023);
    expect_equal("601 B clamp low", convert_channel(0, 2, 235, 0, 128), 0);
    expect_equal("601 R below black", convert_channel(0, 0, 0, 128, 128), 0);
    expect_equal("601 G floor", convert_channel(0, 1, 17, 128, 128), 5);
    expect_equal("709 B clamp high", convert_channel(1, 2, 235, 255, 128), 1023);
    expect_equal("709 G clamp low", convert_channel(1, 1, 16, 255, 255), 0);

    // Gamma
    $display("gamma");
    expect_equal("falling f40", gamma_curve(500, 200, 3 * 64 + 40), 312);
    expect_equal("falling f0", gamma_curve(500, 200, 192), 500);
    expect_equal("falling f63", gamma_curve(500, 200, 255), 204);
    expect_equal("reset curve 650", gamma_curve(640, 704, 650), 650);
    expect_equal("reset curve 1023", gamma_curve(960, 1023, 1023), 1022);

    // Whole pixel path with a flat picture
    $display("pixel path");
    picture = new(FMT_576I, 0, 11);
    fill_picture(picture, 100, 90, 200);
    head = new();
    head.load(picture);
    expect_equal("reset knot 16", head.knot[2][16], 1023);
    expect_equal("reset knot 5", head.knot[1][5], 320);
    expect_equal("flat 601", head.pixel(10, 500), {10'd851, 10'd217, 10'd84});
    head.matrix = 1;
    expect_equal("flat 709", head.pixel(11, 501), {10'd908, 10'd270, 10'd70});
    head.knot[0][14] = 1000;
    head.knot[0][15] = 400;
    expect_equal("falling knot R", head.pixel(11, 502), {10'd887, 10'd270, 10'd70});
    expect_equal("egress first of frame", head.egress_word(0, 0), {2'b11, 10'd887, 10'd270, 10'd70});
    expect_equal("egress first of line", head.egress_word(1, 0), {2'b01, 10'd887, 10'd270, 10'd70});
    expect_equal("egress other", head.egress_word(0, 1), {2'b00, 10'd887, 10'd270, 10'd70});

    // Coverage of the test picture
    $display("test picture coverage");
    begin
      int class_count[5];
      int choice_count[3];
      picture = new(FMT_576I, 0, 12);
      head = new();
      head.load(picture);
      for (int r = 0; r < 36; r++)
        for (int c = 0; c < 90; c++) class_count[head.block_class(r, c)]++;
      for (int y = 0; y < 20; y++)
        for (int x = 1; x < 719; x++) begin
          void'(deinterlace_pixel(head.deblocked(y, x - 1), head.deblocked(y, x), head.deblocked(y, x + 1),
                                  head.deblocked(y + 1, x - 1), head.deblocked(y + 1, x),
                                  head.deblocked(y + 1, x + 1), choice));
          choice_count[choice]++;
        end
      for (int i = 0; i < 5; i++) expect_equal($sformatf("class %0d occurs", i), class_count[i] > 20, 1);
      for (int i = 0; i < 3; i++) expect_equal($sformatf("pair %0d occurs", i), choice_count[i] > 50, 1);
      $display("classes %0d %0d %0d %0d %0d, pairs %0d %0d %0d", class_count[0], class_count[1], class_count[2],
               class_count[3], class_count[4], choice_count[0], choice_count[1], choice_count[2]);
    end

    // Run 20 output lines and repeat a picture from its seed
    $display("twenty output lines");
    picture = new(FMT_576I, 1, 13);
    head.load(picture);
    for (int o = 0; o < 20; o++)
      for (int j = 0; j < 1280; j++) value = head.egress_word(o, j);
    begin
      vpp_picture again = new(FMT_576I, 1, 13);
      expect_equal("repeatable picture", picture.stream_word(1000), again.stream_word(1000));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model check failed");
    $finish;
  end
endmodule
