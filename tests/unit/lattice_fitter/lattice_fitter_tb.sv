// Lattice fitter testbench: corner lists against a sequential reference of the index rule and the solve.
`timescale 1ns / 1ps

module lattice_fitter_tb;

  `include "cases.svh"
  `include "fit_reference.svh"

  localparam int K = CASE_ORIENTATIONS;
  localparam real HALF = 4.8075;
  localparam real PI = 3.14159265358979323846;
  localparam int DEPTH = 32;
  localparam int SOLVE_BUDGET = 600;

  typedef struct {
    int x;
    int y;
    bit polarity;
    int orientation;
  } corner_t;

  typedef struct {
    corner_t corner;
    int      i;
    int      j;
  } entry_t;


  // CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    forever #(HALF) clk = !clk;
  end

  // DUT
  logic               reset;
  logic               scan_en;
  logic               frame_start;
  logic               frame_buffer;
  logic [15:0]        frame_pitch;
  logic [7:0]         frame_pixel_threshold;
  logic               bank_free;
  logic               corner_valid;
  logic               corner_ready;
  logic               corner_end;
  logic [10:0]        corner_x;
  logic [10:0]        corner_y;
  logic               corner_polarity;
  logic [3:0]         corner_orientation;
  logic               fit_valid;
  logic               fit_ready;
  logic               fit_ok;
  logic signed [21:0] fit_origin_x;
  logic signed [21:0] fit_origin_y;
  logic signed [21:0] fit_a_x;
  logic signed [21:0] fit_a_y;
  logic signed [21:0] fit_b_x;
  logic signed [21:0] fit_b_y;
  logic signed [23:0] fit_u;
  logic signed [23:0] fit_v;
  logic               fit_polarity;
  logic [7:0]         fit_count;
  logic [7:0]         fit_pixel_threshold;
  logic               fit_buffer;
  logic               idle;

  lattice_fitter #(
      .ORIENTATIONS(K)
  ) dut (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .frame_start          (frame_start),
      .frame_buffer         (frame_buffer),
      .frame_pitch          (frame_pitch),
      .frame_pixel_threshold(frame_pixel_threshold),
      .bank_free            (bank_free),
      .corner_valid         (corner_valid),
      .corner_ready         (corner_ready),
      .corner_end           (corner_end),
      .corner_x             (corner_x),
      .corner_y             (corner_y),
      .corner_polarity      (corner_polarity),
      .corner_orientation   (corner_orientation),
      .fit_valid            (fit_valid),
      .fit_ready            (fit_ready),
      .fit_ok               (fit_ok),
      .fit_origin_x         (fit_origin_x),
      .fit_origin_y         (fit_origin_y),
      .fit_a_x              (fit_a_x),
      .fit_a_y              (fit_a_y),
      .fit_b_x              (fit_b_x),
      .fit_b_y              (fit_b_y),
      .fit_u                (fit_u),
      .fit_v                (fit_v),
      .fit_polarity         (fit_polarity),
      .fit_count            (fit_count),
      .fit_pixel_threshold  (fit_pixel_threshold),
      .fit_buffer           (fit_buffer),
      .idle                 (idle)
  );

  // REFERENCE
  // The index rule and the solve as the specification states them, one
  // corner at a time, with integers wide enough for every intermediate.
  int cosine[K];
  int sine[K];

  function automatic int nearest(input real value);
    return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  function automatic void direction_table();
    for (int k = 0; k < K; k++) begin
      real theta;
      theta     = (-45.0 + (real'(k) + 0.5) * 90.0 / real'(K)) * PI / 180.0;
      cosine[k] = nearest($cos(theta) * 16384.0);
      sine[k]   = nearest($sin(theta) * 16384.0);
    end
  endfunction

  function automatic longint magnitude(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  // A corner whose orientation lies more than half the orientations from the
  // anchor's is seen with the opposite polarity.
  function automatic bit folded_polarity(input corner_t corner, input int anchor_orientation);
    int distance;
    distance = (corner.orientation > anchor_orientation) ? corner.orientation - anchor_orientation
             : anchor_orientation - corner.orientation;
    return corner.polarity ^ bit'(2 * distance > K);
  endfunction

  function automatic int match_step(input corner_t corner, input corner_t stored, input longint step_x[4],
                                    input longint step_y[4], input longint tolerance, input int anchor_orientation);
    longint dx;
    longint dy;
    if (folded_polarity(corner, anchor_orientation) == folded_polarity(stored, anchor_orientation)) begin
      return -1;
    end
    dx = longint'(corner.x) - longint'(stored.x);
    dy = longint'(corner.y) - longint'(stored.y);
    for (int s = 0; s < 4; s++) begin
      if ((magnitude(dx - step_x[s]) <= tolerance) && (magnitude(dy - step_y[s]) <= tolerance)) begin
        return s;
      end
    end
    return -1;
  endfunction

  function automatic fit_t reference(input corner_t corners[$], input int pitch);
    fit_t     fit;
    longint   step_x[4];
    longint   step_y[4];
    longint   tolerance;
    longint   ax;
    longint   ay;
    int       offset_i[4];
    int       offset_j[4];
    entry_t   indexed[$];
    entry_t   queue[$];
    entry_t   order[$];
    corner_t  pending[$];
    corner_t  remaining[$];
    longint   n;
    longint   si, sj, sii, sij, sjj, sx, six, sjx, sy, siy, sjy;

    fit = '{default: 0};
    offset_i = '{1, -1, 0, 0};
    offset_j = '{0, 0, 1, -1};
    if (corners.size() == 0) begin
      fit.reason = 1;
      return fit;
    end

    // index assignment
    fit.polarity    = corners[0].polarity;
    fit.orientation = corners[0].orientation;
    ax        = (longint'(pitch) * longint'(cosine[corners[0].orientation])) >>> 17;
    ay        = (longint'(pitch) * longint'(sine[corners[0].orientation])) >>> 17;
    tolerance = (3 * longint'(pitch)) >>> 6;
    step_x    = '{ax, -ax, -ay, ay};
    step_y    = '{ay, -ay, ax, -ax};

    foreach (corners[number]) begin
      corner_t corner;
      corner = corners[number];
      queue.delete();
      if (number == 0) begin
        entry_t anchor;
        anchor = '{corner, 0, 0};
        indexed.push_back(anchor);
        queue.push_back(anchor);
        order.push_back(anchor);
      end else begin
        int found;
        entry_t found_entry;
        found = 0;
        for (int e = indexed.size() - 1; e >= 0; e--) begin
          int s;
          s = match_step(corner, indexed[e].corner, step_x, step_y, tolerance, fit.orientation);
          if (s >= 0) begin
            found_entry = '{corner, indexed[e].i + offset_i[s], indexed[e].j + offset_j[s]};
            found = 1;
            break;
          end
        end
        if (found == 0) begin
          pending.push_back(corner);
          fit.pending++;
          if (pending.size() > DEPTH) begin
            void'(pending.pop_front());
            fit.lost++;
          end
        end else begin
          indexed.push_back(found_entry);
          if (indexed.size() > DEPTH) begin
            void'(indexed.pop_front());
          end
          queue.push_back(found_entry);
          order.push_back(found_entry);
        end
      end
      while (queue.size() > 0) begin
        entry_t source;
        source = queue.pop_front();
        remaining.delete();
        foreach (pending[p]) begin
          int s;
          s = match_step(pending[p], source.corner, step_x, step_y, tolerance, fit.orientation);
          if (s < 0) begin
            remaining.push_back(pending[p]);
          end else begin
            entry_t joined;
            joined = '{pending[p], source.i + offset_i[s], source.j + offset_j[s]};
            indexed.push_back(joined);
            if (indexed.size() > DEPTH) begin
              void'(indexed.pop_front());
            end
            queue.push_back(joined);
            order.push_back(joined);
          end
        end
        pending = remaining;
      end
    end
    fit.indexed = order.size();

    // normal equations
    n = 0;
    {si, sj, sii, sij, sjj, sx, six, sjx, sy, siy, sjy} = '0;
    foreach (order[e]) begin
      longint i;
      longint j;
      i = order[e].i;
      j = order[e].j;
      if ((i >= -32) && (i <= 31) && (j >= -32) && (j <= 31) && (n < 255)) begin
        n++;
        si  += i;
        sj  += j;
        sii += i * i;
        sij += i * j;
        sjj += j * j;
        sx  += order[e].corner.x;
        six += i * order[e].corner.x;
        sjx += j * order[e].corner.x;
        sy  += order[e].corner.y;
        siy += i * order[e].corner.y;
        sjy += j * order[e].corner.y;
      end
    end

    return solve_sums(fit, '{n, si, sj, sii, sij, sjj, sx, six, sjx, sy, siy, sjy});
  endfunction

  // CORNER LISTS
  // Corners of a lattice, in the raster order of their map positions, as the
  // peak finder sends them.
  function automatic void raster_sort(ref corner_t corners[$]);
    for (int a = 1; a < corners.size(); a++) begin
      corner_t moving;
      int      key;
      int      b;
      moving = corners[a];
      key    = ((moving.y - 112) / 32) * 64 + (moving.x - 112) / 32;
      b      = a - 1;
      while ((b >= 0) && ((((corners[b].y - 112) / 32) * 64 + (corners[b].x - 112) / 32) > key)) begin
        corners[b + 1] = corners[b];
        b--;
      end
      corners[b + 1] = moving;
    end
  endfunction

  function automatic int natural_bin(input real yaw);
    real folded;
    int  bin;
    folded = yaw;
    while (folded >= 45.0) folded -= 90.0;
    while (folded < -45.0) folded += 90.0;
    bin = int'($floor((folded + 45.0) * real'(K) / 90.0));
    return (bin > K - 1) ? K - 1 : bin;
  endfunction

  function automatic void lattice(output corner_t corners[$], input real yaw, input real pitch_pixels,
                                  input real start_x, input real start_y, input int drop_percent,
                                  input int jitter, input bit polarity);
    real c;
    real s;
    corners.delete();
    c = $cos(yaw * PI / 180.0) * pitch_pixels;
    s = $sin(yaw * PI / 180.0) * pitch_pixels;
    for (int jj = -40; jj <= 40; jj++) begin
      for (int ii = -40; ii <= 40; ii++) begin
        real     x;
        real     y;
        corner_t corner;
        x = start_x + real'(ii) * c - real'(jj) * s;
        y = start_y + real'(ii) * s + real'(jj) * c;
        if ((x >= 5.0) && (x < 59.0) && (y >= 5.0) && (y < 59.0) && (($urandom % 100) >= drop_percent)) begin
          corner.x = nearest(x * 32.0);
          corner.y = nearest(y * 32.0);
          if (jitter > 0) begin
            corner.x += int'($urandom % (2 * jitter + 1)) - jitter;
            corner.y += int'($urandom % (2 * jitter + 1)) - jitter;
          end
          corner.polarity    = polarity ^ bit'((ii + jj) & 1);
          corner.orientation = natural_bin(yaw);
          corners.push_back(corner);
        end
      end
    end
    raster_sort(corners);
  endfunction

  function automatic corner_t random_corner();
    corner_t corner;
    corner.x           = 112 + int'($urandom % 1825);
    corner.y           = 112 + int'($urandom % 1825);
    corner.polarity    = bit'($urandom % 2);
    corner.orientation = int'($urandom % K);
    return corner;
  endfunction

  // FRAME DRIVER
  longint cycle;
  fit_t   expected[$];
  int     frames_sent;
  int     fits_checked;
  int     errors;
  int     stall_cycles;
  int     corners_sent;
  int     worst_solve;
  longint last_accept;
  int     worst_frame_index;
  longint end_time[$];
  int     ready_delay_max;
  int     gap_max;

  task automatic start_frame(input int pitch, input int threshold, input bit buffer);
    // A sweep starts only with a free bank, and the settings hold only in
    // the cycle of frame_start.
    while (!bank_free) @(negedge clk);
    frame_start           = 1'b1;
    frame_pitch           = 16'(pitch);
    frame_pixel_threshold = 8'(threshold);
    frame_buffer          = buffer;
    @(negedge clk);
    frame_start           = 1'b0;
    frame_pitch           = 16'($urandom);
    frame_pixel_threshold = 8'($urandom);
    frame_buffer          = bit'($urandom);
    repeat (int'($urandom % 4)) @(negedge clk);
  endtask

  task automatic put_corner(input corner_t corner, input bit last, inout longint stalled);
    repeat (int'($urandom % (gap_max + 1))) @(negedge clk);
    corner_valid = 1'b1;
    corner_end   = last;
    if (!last) begin
      corner_x           = 11'(corner.x);
      corner_y           = 11'(corner.y);
      corner_polarity    = corner.polarity;
      corner_orientation = 4'(corner.orientation);
    end else begin
      corner_x           = 11'($urandom);
      corner_y           = 11'($urandom);
      corner_polarity    = bit'($urandom);
      corner_orientation = 4'($urandom);
    end
    while (!corner_ready) begin
      @(negedge clk);
      stalled++;
    end
    @(negedge clk);
    corner_valid = 1'b0;
  endtask

  task automatic send_frame(input string name, input corner_t corners[$], input int pitch, input bit check_solve);
    fit_t    fit;
    longint  start_cycle;
    longint  frame_stall;
    corner_t none;

    fit = reference(corners, pitch);
    fit.pixel_threshold = int'($urandom % 256);
    fit.buffer          = bit'($urandom % 2);
    none                = '{default: 0};
    start_frame(pitch, fit.pixel_threshold, fit.buffer);
    expected.push_back(fit);

    start_cycle = cycle;
    frame_stall = 0;
    foreach (corners[c]) begin
      put_corner(corners[c], 1'b0, frame_stall);
    end
    put_corner(none, 1'b1, frame_stall);
    end_time.push_back(check_solve ? cycle : -1);
    stall_cycles += int'(frame_stall);
    corners_sent += corners.size();
    frames_sent++;
    $display("frame %0d %s: %0d corners, indexed %0d, n %0d, pending %0d, lost %0d, %s%s, %0d cycles, %0d stalled",
             frames_sent, name, corners.size(), fit.indexed, fit.count, fit.pending, fit.lost,
             fit.ok ? "ok" : "fails ", fit.ok ? "" : $sformatf("(reason %0d)", fit.reason),
             cycle - start_cycle, frame_stall);
  endtask

  // FIT CHECKER
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic compare(input string field, input longint got, input longint want);
    if (got != want) begin
      $display("BENCH FAIL fit %0d: %s is %0d, the reference %0d", fits_checked, field, got, want);
      errors++;
    end
  endtask

  initial begin
    fit_ready = 1'b0;
    forever begin
      fit_t   want;
      longint latency;
      longint finished;
      @(negedge clk);
      if (fit_valid && (expected.size() == 0)) begin
        $display("BENCH FAIL a fit came with no frame waiting for it");
        errors++;
        @(negedge clk);
      end else if (fit_valid) begin
        want = expected.pop_front();
        // A frame whose end token comes while the previous fit is still
        // held starts its solve when that fit is taken.
        finished = end_time.pop_front();
        if (finished >= 0) begin
          latency = cycle - ((finished > last_accept) ? finished : last_accept);
          if (latency > worst_solve) begin
            worst_solve       = int'(latency);
            worst_frame_index = fits_checked;
          end
        end
        repeat (int'($urandom % (ready_delay_max + 1))) begin
          @(negedge clk);
          if (!fit_valid) begin
            $display("BENCH FAIL fit %0d: fit_valid fell before fit_ready", fits_checked);
            errors++;
          end
        end
        compare("ok", longint'(fit_ok), longint'(want.ok));
        compare("count", longint'(fit_count), longint'(want.count));
        compare("pixel threshold", longint'(fit_pixel_threshold), longint'(want.pixel_threshold));
        compare("buffer", longint'(fit_buffer), longint'(want.buffer));
        if (want.ok) begin
          compare("origin x", longint'(fit_origin_x), want.origin_x);
          compare("origin y", longint'(fit_origin_y), want.origin_y);
          compare("a x", longint'(fit_a_x), want.a_x);
          compare("a y", longint'(fit_a_y), want.a_y);
          compare("b x", longint'(fit_b_x), want.b_x);
          compare("b y", longint'(fit_b_y), want.b_y);
          compare("u", longint'(fit_u), want.u);
          compare("v", longint'(fit_v), want.v);
          compare("polarity", longint'(fit_polarity), longint'(want.polarity));
        end
        fit_ready = 1'b1;
        @(negedge clk);
        fit_ready   = 1'b0;
        last_accept = cycle;
        fits_checked++;
      end
    end
  end

  // MODEL CASES
  // Every frame of the model's corner lists, against both the reference and
  // the model's own fit words.
  logic [31:0] case_corners[4096];
  logic [31:0] case_index[2 * CASE_COUNT];
  logic [31:0] case_fits[16 * CASE_COUNT];

  function automatic longint signed32(input logic [31:0] word);
    return longint'(signed'(word));
  endfunction

  task automatic model_cases();
    int files_ok;
    files_ok = 1;
    case_corners = '{default: 32'hxxxx_xxxx};
    case_index   = '{default: 32'hxxxx_xxxx};
    case_fits    = '{default: 32'hxxxx_xxxx};
    $readmemh("tests/cases/corners.hex", case_corners);
    $readmemh("tests/cases/corners_index.hex", case_index);
    $readmemh("tests/cases/fits.hex", case_fits);
    if ($isunknown(case_index[2 * CASE_COUNT - 1]) || $isunknown(case_fits[16 * CASE_COUNT - 1])) begin
      $display("BENCH FAIL the model's case files are missing or shorter than cases.svh says");
      errors++;
      return;
    end
    for (int f = 0; f < CASE_COUNT; f++) begin
      corner_t corners[$];
      fit_t    fit;
      for (int c = 0; c < int'(case_index[2 * f + 1]); c++) begin
        logic [31:0] word;
        corner_t     corner;
        word = case_corners[int'(case_index[2 * f]) + c];
        corner.x           = int'(word[26:16]);
        corner.y           = int'(word[15:5]);
        corner.polarity    = word[4];
        corner.orientation = int'(word[3:0]);
        corners.push_back(corner);
      end
      fit = reference(corners, CASE_PITCH[f]);
      if ((longint'(fit.ok) != signed32(case_fits[16 * f]))
          || (longint'(fit.count) != signed32(case_fits[16 * f + 10]))
          || ((longint'(fit.orientation) != signed32(case_fits[16 * f + 13])) && (corners.size() > 0))
          || (longint'(fit.indexed) != signed32(case_fits[16 * f + 14]))
          || (CASE_PITCH[f] != int'(case_fits[16 * f + 12]))
          || (fit.ok && ((fit.origin_x != signed32(case_fits[16 * f + 1]))
                         || (fit.origin_y != signed32(case_fits[16 * f + 2]))
                         || (fit.a_x != signed32(case_fits[16 * f + 3]))
                         || (fit.a_y != signed32(case_fits[16 * f + 4]))
                         || (fit.b_x != signed32(case_fits[16 * f + 5]))
                         || (fit.b_y != signed32(case_fits[16 * f + 6]))
                         || (fit.u != signed32(case_fits[16 * f + 7]))
                         || (fit.v != signed32(case_fits[16 * f + 8]))
                         || (longint'(fit.polarity) != signed32(case_fits[16 * f + 9]))))) begin
        $display("BENCH FAIL model case %0d: the bench reference and fits.hex disagree", f);
        errors++;
      end
      send_frame($sformatf("case %0d", f), corners, CASE_PITCH[f], 1'b1);
    end
  endtask

  // SYNTHETIC FRAMES
  task automatic lattice_frames();
    corner_t corners[$];
    real     yaws[5];
    yaws = '{0.0, 0.5, 10.0, 30.0, -44.0};
    foreach (yaws[y]) begin
      lattice(corners, yaws[y], 5.0, 31.3, 30.7, 0, 0, 1'b0);
      send_frame($sformatf("yaw %0.1f", yaws[y]), corners, 1280, 1'b1);
    end

    // missing corners and jitter
    lattice(corners, 7.0, 5.1, 20.2, 40.9, 25, 6, 1'b1);
    send_frame("missing corners", corners, 1280, 1'b1);

    // a small tilt that leaves corners pending until a neighbour is indexed
    lattice(corners, -2.0, 5.0, 8.6, 6.2, 10, 2, 1'b0);
    send_frame("small tilt", corners, 1280, 1'b1);
    lattice(corners, 44.0, 4.7, 33.0, 5.3, 0, 0, 1'b1);
    send_frame("yaw 44", corners, 1203, 1'b1);

    // An anchor orientation one bin beyond 45 degrees from the lattice turns
    // the fitted vectors.
    lattice(corners, -47.0, 5.0, 30.2, 30.9, 0, 0, 1'b0);
    corners[0].orientation = 0;
    send_frame("turn right", corners, 1280, 1'b1);
    lattice(corners, 47.0, 5.0, 30.2, 30.9, 0, 0, 1'b0);
    corners[0].orientation = K - 1;
    send_frame("turn left", corners, 1280, 1'b1);
  endtask

  task automatic special_frames();
    corner_t corners[$];
    corner_t reordered[$];

    // Far corners first, so that they overflow the pending store and are
    // indexed in a cascade once the rows near the anchor arrive.
    lattice(corners, 3.0, 5.0, 6.1, 6.4, 0, 0, 1'b0);
    reordered.delete();
    reordered.push_back(corners[0]);
    for (int c = corners.size() - 1; c > 0; c--) begin
      reordered.push_back(corners[c]);
    end
    send_frame("pending overflow", reordered, 1280, 1'b1);

    // fewer than 9 corners
    lattice(corners, 0.0, 5.0, 30.0, 30.0, 0, 0, 1'b0);
    corners = corners[0:7];
    send_frame("eight corners", corners, 1280, 1'b1);

    // one row of corners: j is 0 throughout, so det is 0
    corners.delete();
    for (int c = 0; c < 12; c++) begin
      corners.push_back('{200 + 150 * c, 600, bit'(c & 1), 3});
    end
    send_frame("collinear", corners, 1280, 1'b1);

    // Thirteen corners down a column put the anchor in slot 13 of the
    // indexed store, and then its right neighbour arrives, which only the
    // anchor can index. With the neighbour's polarity turned it must stay
    // pending.
    for (int turn = 0; turn < 2; turn++) begin
      corners.delete();
      for (int n = 0; n <= 13; n++) begin
        corners.push_back('{960, 160 + 128 * n, bit'(n & 1), K / 2});
      end
      corners.push_back('{1088, 160, bit'(turn == 0), K / 2});
      send_frame((turn == 0) ? "slot 13 match" : "slot 13 polarity", corners, 1024, 1'b1);
    end

    // Four neighbours of the anchor's neighbours wait in the older pending
    // half behind 16 far corners. The corner below the anchor then takes
    // three of them by +a, -a and +b, oldest first, and its right neighbour
    // takes the last by -b.
    corners.delete();
    corners.push_back('{960, 640, 1'b0, K / 2});
    corners.push_back('{1088, 512, 1'b0, K / 2});
    corners.push_back('{832, 768, 1'b0, K / 2});
    corners.push_back('{960, 896, 1'b0, K / 2});
    corners.push_back('{1088, 768, 1'b0, K / 2});
    for (int n = 0; n < 16; n++) begin
      corners.push_back('{160 + 100 * n, 1664, bit'(n & 1), K / 2});
    end
    corners.push_back('{960, 768, 1'b1, K / 2});
    corners.push_back('{1088, 640, 1'b1, K / 2});
    corners.push_back('{1216, 640, 1'b0, K / 2});
    corners.push_back('{1216, 768, 1'b1, K / 2});
    corners.push_back('{1216, 896, 1'b0, K / 2});
    corners.push_back('{1088, 896, 1'b1, K / 2});
    send_frame("pending steps", corners, 1024, 1'b1);

    // no corners at all
    corners.delete();
    send_frame("empty", corners, 1280, 1'b1);

    // A dense lattice: more than 255 corners in range, large sums and a
    // long solve.
    lattice(corners, 1.0, 1.8, 5.2, 5.3, 0, 0, 1'b0);
    send_frame("dense", corners, 461, 1'b1);
  endtask

  task automatic random_frames(input int count);
    corner_t corners[$];
    for (int f = 0; f < count; f++) begin
      int kind;
      kind = int'($urandom % 4);
      if (kind == 0) begin
        corners.delete();
        repeat (int'($urandom % 80)) corners.push_back(random_corner());
        send_frame("random points", corners, 1100 + int'($urandom % 400), 1'b0);
      end else if (kind == 3) begin
        // Dense points at a short pitch give chains of indices that no
        // lattice would, and fits that fail late in the solve.
        corners.delete();
        repeat (150 + int'($urandom % 150)) corners.push_back(random_corner());
        raster_sort(corners);
        send_frame("dense points", corners, 700 + int'($urandom % 400), 1'b0);
      end else begin
        lattice(corners, real'(int'($urandom % 1800)) / 10.0 - 90.0, 4.0 + real'($urandom % 300) / 100.0,
                5.0 + real'($urandom % 5400) / 100.0, 5.0 + real'($urandom % 5400) / 100.0,
                int'($urandom % 40), int'($urandom % 12), bit'($urandom % 2));
        if ((kind == 2) && (corners.size() > 3)) begin
          repeat (int'($urandom % 20)) begin
            corners.insert(1 + int'($urandom % (corners.size() - 1)), random_corner());
          end
        end
        send_frame("random lattice", corners, 1100 + int'($urandom % 400), 1'b0);
      end
    end
  endtask

  task automatic wait_idle();
    int timeout;
    timeout = 0;
    while (!(idle && bank_free && (expected.size() == 0))) begin
      @(negedge clk);
      timeout++;
      if (timeout > 200000) begin
        $display("BENCH FAIL the fitter did not return to idle");
        errors++;
        return;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    cycle = 0;
    direction_table();
    reset                 = 1'b1;
    scan_en               = 1'b0;
    frame_start           = 1'b0;
    frame_buffer          = 1'b0;
    frame_pitch           = '0;
    frame_pixel_threshold = '0;
    corner_valid          = 1'b0;
    corner_end            = 1'b0;
    corner_x              = '0;
    corner_y              = '0;
    corner_polarity       = 1'b0;
    corner_orientation    = '0;
    ready_delay_max       = 3;
    gap_max               = 2;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    if (!bank_free || !idle || corner_ready || fit_valid) begin
      $display("BENCH FAIL wrong outputs after reset");
      errors++;
    end

    model_cases();
    wait_idle();
    lattice_frames();
    special_frames();
    wait_idle();
    if (worst_solve > SOLVE_BUDGET) begin
      $display("BENCH FAIL frame %0d took %0d cycles from its end token, or the previous fit, to its fit",
               worst_frame_index, worst_solve);
      errors++;
    end

    // Back to back, with the fit held long, so that a frame waits in the
    // collecting bank for the solving bank.
    ready_delay_max = 900;
    gap_max         = 0;
    random_frames(12);
    wait_idle();

    // A reset in the middle of a frame leaves the fitter empty.
    ready_delay_max = 3;
    gap_max         = 1;
    begin
      corner_t corners[$];
      longint  ignored;
      lattice(corners, 12.0, 5.0, 30.0, 30.0, 0, 0, 1'b0);
      start_frame(1280, 0, 1'b0);
      ignored = 0;
      for (int c = 0; c < 40; c++) begin
        put_corner(corners[c], 1'b0, ignored);
      end
    end
    reset        = 1'b1;
    corner_valid = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if (!bank_free || !idle || corner_ready || fit_valid) begin
      $display("BENCH FAIL wrong outputs after a reset in the middle of a frame");
      errors++;
    end
    random_frames(60);
    wait_idle();

    $display("FIGURE fitter_frames %0d", frames_sent);
    $display("FIGURE fitter_worst_solve_cycles %0d", worst_solve);
    $display("FIGURE fitter_stall_cycles_per_corner %0.2f", real'(stall_cycles) / real'(corners_sent));
    if ((fits_checked != frames_sent) || (errors != 0)) begin
      $display("BENCH FAIL %0d errors, %0d of %0d fits checked", errors, fits_checked, frames_sent);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(HALF * 2.0 * 3000000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
