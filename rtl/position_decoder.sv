// Absolute position decoder, top level.
module position_decoder #(
    parameter int ORIENTATIONS = 8
) (
    input  logic        clk,
    input  logic        axi_clk,
    input  logic        rst_n,
    input  logic        axi_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,

    input  logic [31:0] pix_data,
    input  logic        pix_valid,
    input  logic        pix_frame_start,
    input  logic        pix_line_end,
    output logic        pix_ready,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic [95:0] pos_data,
    output logic        pos_valid
);

  localparam int K = ORIENTATIONS;

  // Chains are stitched after synthesis, so the outputs stand tied here.
  assign scan_out = '0;

  // RESETS
  logic core_reset;
  logic axi_reset;
  logic core_available;

  reset_control u_reset_control (
      .clk           (clk),
      .axi_clk       (axi_clk),
      .rst_n         (rst_n),
      .axi_rst_n     (axi_rst_n),
      .test_mode     (test_mode),
      .core_reset    (core_reset),
      .axi_reset     (axi_reset),
      .core_available(core_available)
  );

  // REGISTER PORT
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_write_strobe;
  logic        request_ack;
  logic [31:0] request_read_data;
  logic        request_error;

  axi_lite_slave u_axi_lite_slave (
      .axi_clk             (axi_clk),
      .axi_reset           (axi_reset),
      .core_available      (core_available),
      .s_axi_awaddr        (s_axi_awaddr),
      .s_axi_awvalid       (s_axi_awvalid),
      .s_axi_awready       (s_axi_awready),
      .s_axi_wdata         (s_axi_wdata),
      .s_axi_wstrb         (s_axi_wstrb),
      .s_axi_wvalid        (s_axi_wvalid),
      .s_axi_wready        (s_axi_wready),
      .s_axi_bresp         (s_axi_bresp),
      .s_axi_bvalid        (s_axi_bvalid),
      .s_axi_bready        (s_axi_bready),
      .s_axi_araddr        (s_axi_araddr),
      .s_axi_arvalid       (s_axi_arvalid),
      .s_axi_arready       (s_axi_arready),
      .s_axi_rdata         (s_axi_rdata),
      .s_axi_rresp         (s_axi_rresp),
      .s_axi_rvalid        (s_axi_rvalid),
      .s_axi_rready        (s_axi_rready),
      .request             (request),
      .request_write       (request_write),
      .request_address     (request_address),
      .request_write_data  (request_write_data),
      .request_write_strobe(request_write_strobe),
      .request_ack         (request_ack),
      .request_read_data   (request_read_data),
      .request_error       (request_error)
  );

  logic            enable;
  logic [3:0]      score_shift;
  logic [10:0]     corner_threshold;
  logic [7:0]      pixel_threshold;
  logic [15:0]     pitch;
  logic [K-1:0]    template_write;
  logic [1:0]      template_word;
  logic [31:0]     template_write_data;
  logic [3:0]      template_write_strobe;
  logic [K*128-1:0] template_terms;

  logic            table_ready;
  logic            busy;
  logic [3:0]      frame_orientation;
  logic [31:0]     map_signature;
  logic [31:0]     corner_signature;
  logic [15:0]     corner_count;
  logic [7:0]      indexed_count;
  logic            indexed_count_valid;
  logic            frame_discarded;
  logic            word_sent;
  logic            word_failed;

  control_registers #(
      .ORIENTATIONS(K)
  ) u_control_registers (
      .clk                  (clk),
      .reset                (core_reset),
      .scan_en              (scan_en),
      .request              (request),
      .request_write        (request_write),
      .request_address      (request_address),
      .request_write_data   (request_write_data),
      .request_write_strobe (request_write_strobe),
      .request_ack          (request_ack),
      .request_read_data    (request_read_data),
      .request_error        (request_error),
      .enable               (enable),
      .score_shift          (score_shift),
      .corner_threshold     (corner_threshold),
      .pixel_threshold      (pixel_threshold),
      .pitch                (pitch),
      .template_write       (template_write),
      .template_word        (template_word),
      .template_write_data  (template_write_data),
      .template_write_strobe(template_write_strobe),
      .template_terms       (template_terms),
      .table_ready          (table_ready),
      .busy                 (busy),
      .frame_orientation    (frame_orientation),
      .map_signature        (map_signature),
      .corner_signature     (corner_signature),
      .corner_count         (corner_count),
      .indexed_count        (indexed_count),
      .indexed_count_valid  (indexed_count_valid),
      .frame_discarded      (frame_discarded),
      .word_sent            (word_sent),
      .word_failed          (word_failed),
      .position_word        (pos_data)
  );

  // MEMORY CLOCK GATES
  // Test opens every macro port clock, in capture as in shift.
  logic memory_test_enable;

  assign memory_test_enable = test_mode | scan_en;

  // FRAME BANKS
  logic [7:0]       frame_port0_write;
  logic [7:0]       frame_port0_address;
  logic [31:0]      frame_port0_write_data;
  logic [7:0]       frame_port1_enable;
  logic [7:0]       frame_port1_sample;
  logic [7:0][7:0]  frame_port1_address;
  logic [7:0][31:0] frame_port1_read_data;
  logic [7:0][31:0] frame_port1_sample_data;
  logic             column_read;
  logic [7:0][7:0]  column_address;

  for (genvar b = 0; b < 8; b++) begin : frame_banks
    frame_bank u_bank (
        .clk              (clk),
        .test_enable      (memory_test_enable),
        .port0_write      (frame_port0_write[b]),
        .port0_address    (frame_port0_address),
        .port0_write_data (frame_port0_write_data),
        .port1_enable     (frame_port1_enable[b]),
        .port1_sample     (frame_port1_sample[b]),
        .port1_address    (frame_port1_address[b]),
        .port1_read_data  (frame_port1_read_data[b]),
        .port1_sample_data(frame_port1_sample_data[b])
    );
  end

  // INGEST AND FRAME CONTROL
  logic        fill_available;
  logic        fill_buffer;
  logic        fill_start;
  logic        fill_done;
  logic        fill_abort;
  logic        ingest_write;
  logic [2:0]  ingest_write_bank;
  logic [7:0]  ingest_write_address;
  logic [31:0] ingest_write_data;

  pixel_ingest u_pixel_ingest (
      .clk             (clk),
      .reset           (core_reset),
      .enable          (enable),
      .pix_data        (pix_data),
      .pix_valid       (pix_valid),
      .pix_frame_start (pix_frame_start),
      .pix_line_end    (pix_line_end),
      .pix_ready       (pix_ready),
      .fill_available  (fill_available),
      .fill_buffer     (fill_buffer),
      .fill_start      (fill_start),
      .fill_done       (fill_done),
      .fill_abort      (fill_abort),
      .write           (ingest_write),
      .write_bank      (ingest_write_bank),
      .write_address   (ingest_write_address),
      .write_data      (ingest_write_data)
  );

  assign frame_discarded = fill_abort;

  logic        sweep_start;
  logic        sweep_buffer;
  logic [3:0]  frame_score_shift;
  logic [10:0] frame_corner_threshold;
  logic [15:0] frame_pitch;
  logic [7:0]  frame_pixel_threshold;
  logic        correlator_idle;
  logic        peak_idle;
  logic        fitter_bank_free;
  logic        release_frame;
  logic        release_buffer;
  logic        fitter_idle;
  logic        sampler_idle;
  logic        decoder_idle;
  logic        output_idle;

  frame_control u_frame_control (
      .clk                   (clk),
      .reset                 (core_reset),
      .scan_en               (scan_en),
      .score_shift           (score_shift),
      .corner_threshold      (corner_threshold),
      .pitch                 (pitch),
      .pixel_threshold       (pixel_threshold),
      .fill_available        (fill_available),
      .fill_buffer           (fill_buffer),
      .fill_start            (fill_start),
      .fill_done             (fill_done),
      .fill_abort            (fill_abort),
      .correlator_idle       (correlator_idle),
      .peak_idle             (peak_idle),
      .fitter_bank_free      (fitter_bank_free),
      .release_frame         (release_frame),
      .release_buffer        (release_buffer),
      .units_idle            (fitter_idle & sampler_idle & decoder_idle & output_idle),
      .sweep_start           (sweep_start),
      .sweep_buffer          (sweep_buffer),
      .frame_score_shift     (frame_score_shift),
      .frame_corner_threshold(frame_corner_threshold),
      .frame_pitch           (frame_pitch),
      .frame_pixel_threshold (frame_pixel_threshold),
      .busy                  (busy)
  );

  // MAP BANKS
  logic [3:0]       map_port0_write;
  logic [8:0]       map_port0_address;
  logic [3:0]       map_port0_write_mask;
  logic [31:0]      map_port0_write_data;
  logic [3:0]       map_port1_enable;
  logic [3:0][8:0]  map_port1_address;
  logic [3:0][31:0] map_port1_read_data;

  for (genvar b = 0; b < 4; b++) begin : map_banks
    map_bank u_bank (
        .clk              (clk),
        .test_enable      (memory_test_enable),
        .port0_write      (map_port0_write[b]),
        .port0_address    (map_port0_address),
        .port0_write_mask (map_port0_write_mask),
        .port0_write_data (map_port0_write_data),
        .port1_enable     (map_port1_enable[b]),
        .port1_address    (map_port1_address[b]),
        .port1_read_data  (map_port1_read_data[b])
    );
  end

  // CORRELATOR
  logic [5:0] rows_written;

  correlator #(
      .ORIENTATIONS(K)
  ) u_correlator (
      .clk                  (clk),
      .reset                (core_reset),
      .scan_en              (scan_en),
      .sweep_start          (sweep_start),
      .sweep_buffer         (sweep_buffer),
      .score_shift          (frame_score_shift),
      .template_write       (template_write),
      .template_word        (template_word),
      .template_write_data  (template_write_data),
      .template_write_strobe(template_write_strobe),
      .template_terms       (template_terms),
      .frame_read_enable    (column_read),
      .frame_read_address   (column_address),
      .frame_read_data      (frame_port1_read_data),
      .map_write            (map_port0_write),
      .map_write_address    (map_port0_address),
      .map_write_mask       (map_port0_write_mask),
      .map_write_data       (map_port0_write_data),
      .rows_written         (rows_written),
      .idle                 (correlator_idle),
      .frame_orientation    (frame_orientation),
      .map_signature        (map_signature)
  );

  // PEAK FINDER
  logic        peak_valid;
  logic        peak_ready;
  logic        peak_end;
  logic [10:0] peak_x;
  logic [10:0] peak_y;
  logic        peak_polarity;
  logic [3:0]  peak_orientation;

  peak_finder u_peak_finder (
      .clk               (clk),
      .reset             (core_reset),
      .scan_en           (scan_en),
      .frame_start       (sweep_start),
      .corner_threshold  (frame_corner_threshold),
      .rows_written      (rows_written),
      .map_read_enable   (map_port1_enable),
      .map_read_address  (map_port1_address),
      .map_read_data     (map_port1_read_data),
      .corner_valid      (peak_valid),
      .corner_ready      (peak_ready),
      .corner_end        (peak_end),
      .corner_x          (peak_x),
      .corner_y          (peak_y),
      .corner_polarity   (peak_polarity),
      .corner_orientation(peak_orientation),
      .idle              (peak_idle),
      .corner_signature  (corner_signature),
      .corner_count      (corner_count)
  );

  // CORNER QUEUE
  // The peak finder runs ahead into the queue while the fitter works, so the
  // fitter has corners in hand across a map row without corners.
  logic        corner_valid;
  logic        corner_ready;
  logic        corner_end;
  logic [10:0] corner_x;
  logic [10:0] corner_y;
  logic        corner_polarity;
  logic [3:0]  corner_orientation;

  corner_queue u_corner_queue (
      .clk            (clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .in_valid       (peak_valid),
      .in_ready       (peak_ready),
      .in_end         (peak_end),
      .in_x           (peak_x),
      .in_y           (peak_y),
      .in_polarity    (peak_polarity),
      .in_orientation (peak_orientation),
      .out_valid      (corner_valid),
      .out_ready      (corner_ready),
      .out_end        (corner_end),
      .out_x          (corner_x),
      .out_y          (corner_y),
      .out_polarity   (corner_polarity),
      .out_orientation(corner_orientation)
  );

  // LATTICE FITTER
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

  lattice_fitter #(
      .ORIENTATIONS(K)
  ) u_lattice_fitter (
      .clk                (clk),
      .reset              (core_reset),
      .scan_en            (scan_en),
      .frame_start        (sweep_start),
      .frame_buffer       (sweep_buffer),
      .frame_pitch        (frame_pitch),
      .frame_pixel_threshold(frame_pixel_threshold),
      .bank_free          (fitter_bank_free),
      .corner_valid       (corner_valid),
      .corner_ready       (corner_ready),
      .corner_end         (corner_end),
      .corner_x           (corner_x),
      .corner_y           (corner_y),
      .corner_polarity    (corner_polarity),
      .corner_orientation (corner_orientation),
      .fit_valid          (fit_valid),
      .fit_ready          (fit_ready),
      .fit_ok             (fit_ok),
      .fit_origin_x       (fit_origin_x),
      .fit_origin_y       (fit_origin_y),
      .fit_a_x            (fit_a_x),
      .fit_a_y            (fit_a_y),
      .fit_b_x            (fit_b_x),
      .fit_b_y            (fit_b_y),
      .fit_u              (fit_u),
      .fit_v              (fit_v),
      .fit_polarity       (fit_polarity),
      .fit_count          (fit_count),
      .fit_pixel_threshold(fit_pixel_threshold),
      .fit_buffer         (fit_buffer),
      .idle               (fitter_idle)
  );

  assign indexed_count       = fit_count;
  assign indexed_count_valid = fit_valid & fit_ready;

  // BIT SAMPLER
  logic              sampler_read;
  logic [2:0]        sampler_read_bank;
  logic [7:0]        sampler_read_address;
  logic              cells_valid;
  logic              cells_ready;
  logic [168:0]      cell_bits;
  logic [168:0]      cell_valid;
  logic              cells_ok;
  logic signed [21:0] cells_a_x;
  logic signed [21:0] cells_a_y;
  logic signed [23:0] cells_u;
  logic signed [23:0] cells_v;
  logic              cells_polarity;
  logic [7:0]        cells_count;

  bit_sampler u_bit_sampler (
      .clk              (clk),
      .reset            (core_reset),
      .scan_en          (scan_en),
      .fit_valid        (fit_valid),
      .fit_ready        (fit_ready),
      .fit_ok           (fit_ok),
      .fit_origin_x     (fit_origin_x),
      .fit_origin_y     (fit_origin_y),
      .fit_a_x          (fit_a_x),
      .fit_a_y          (fit_a_y),
      .fit_b_x          (fit_b_x),
      .fit_b_y          (fit_b_y),
      .fit_u            (fit_u),
      .fit_v            (fit_v),
      .fit_polarity     (fit_polarity),
      .fit_count        (fit_count),
      .fit_pixel_threshold(fit_pixel_threshold),
      .fit_buffer       (fit_buffer),
      .column_read      (column_read),
      .read             (sampler_read),
      .read_bank        (sampler_read_bank),
      .read_address     (sampler_read_address),
      .read_data        (frame_port1_sample_data),
      .release_frame    (release_frame),
      .release_buffer   (release_buffer),
      .cells_valid      (cells_valid),
      .cells_ready      (cells_ready),
      .cells_ok         (cells_ok),
      .cell_bits        (cell_bits),
      .cell_valid       (cell_valid),
      .cells_a_x        (cells_a_x),
      .cells_a_y        (cells_a_y),
      .cells_u          (cells_u),
      .cells_v          (cells_v),
      .cells_polarity   (cells_polarity),
      .cells_count      (cells_count),
      .idle             (sampler_idle)
  );

  // Port 0 of each frame bank takes ingest's writes. Port 1 takes the
  // correlator's reads at even columns, and the sampler's in the other cycles.
  for (genvar b = 0; b < 8; b++) begin : frame_ports
    assign frame_port0_write[b]   = ingest_write && (ingest_write_bank == 3'(b));
    assign frame_port1_sample[b]  = sampler_read && (sampler_read_bank == 3'(b)) && !column_read;
    assign frame_port1_enable[b]  = column_read || frame_port1_sample[b];
    assign frame_port1_address[b] = column_read ? column_address[b] : sampler_read_address;
  end
  assign frame_port0_address    = ingest_write_address;
  assign frame_port0_write_data = ingest_write_data;

  // LOG TABLE
  logic [1:0]       log_port0_write;
  logic [8:0]       log_port0_address;
  logic [31:0]      log_port0_write_data;
  logic [1:0]       log_port1_enable;
  logic [1:0][8:0]  log_port1_address;
  logic [1:0][31:0] log_port1_read_data;

  log_table_builder u_log_table_builder (
      .clk          (clk),
      .reset        (core_reset),
      .write        (log_port0_write),
      .write_address(log_port0_address),
      .write_data   (log_port0_write_data),
      .table_ready  (table_ready)
  );

  for (genvar b = 0; b < 2; b++) begin : log_banks
    log_bank u_bank (
        .clk              (clk),
        .test_enable      (memory_test_enable),
        .port0_write      (log_port0_write[b]),
        .port0_address    (log_port0_address),
        .port0_write_data (log_port0_write_data),
        .port1_enable     (log_port1_enable[b]),
        .port1_address    (log_port1_address[b]),
        .port1_read_data  (log_port1_read_data[b])
    );
  end

  // WINDOW DECODER
  logic              decode_valid;
  logic              decode_ready;
  logic              decode_ok;
  logic [9:0]        decode_x_offset;
  logic [9:0]        decode_y_offset;
  logic [5:0]        decode_x_margin;
  logic [5:0]        decode_y_margin;
  logic signed [21:0] decode_a_x;
  logic signed [21:0] decode_a_y;
  logic signed [23:0] decode_u;
  logic signed [23:0] decode_v;
  logic [7:0]        decode_count;

  window_decoder u_window_decoder (
      .clk             (clk),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .table_ready     (table_ready),
      .cells_valid     (cells_valid),
      .cells_ready     (cells_ready),
      .cells_ok        (cells_ok),
      .cell_bits       (cell_bits),
      .cell_valid      (cell_valid),
      .cells_a_x       (cells_a_x),
      .cells_a_y       (cells_a_y),
      .cells_u         (cells_u),
      .cells_v         (cells_v),
      .cells_polarity  (cells_polarity),
      .cells_count     (cells_count),
      .log_read_enable (log_port1_enable),
      .log_read_address(log_port1_address),
      .log_read_data   (log_port1_read_data),
      .decode_valid    (decode_valid),
      .decode_ready    (decode_ready),
      .decode_ok       (decode_ok),
      .decode_x_offset (decode_x_offset),
      .decode_y_offset (decode_y_offset),
      .decode_x_margin (decode_x_margin),
      .decode_y_margin (decode_y_margin),
      .decode_a_x      (decode_a_x),
      .decode_a_y      (decode_a_y),
      .decode_u        (decode_u),
      .decode_v        (decode_v),
      .decode_count    (decode_count),
      .idle            (decoder_idle)
  );

  // POSITION WORD
  position_output u_position_output (
      .clk            (clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .decode_valid   (decode_valid),
      .decode_ready   (decode_ready),
      .decode_ok      (decode_ok),
      .decode_x_offset(decode_x_offset),
      .decode_y_offset(decode_y_offset),
      .decode_x_margin(decode_x_margin),
      .decode_y_margin(decode_y_margin),
      .decode_a_x     (decode_a_x),
      .decode_a_y     (decode_a_y),
      .decode_u       (decode_u),
      .decode_v       (decode_v),
      .decode_count   (decode_count),
      .pos_valid      (pos_valid),
      .pos_data       (pos_data),
      .word_sent      (word_sent),
      .word_failed    (word_failed),
      .idle           (output_idle)
  );

endmodule
