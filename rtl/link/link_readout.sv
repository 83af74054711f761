// Output link and readout pipeline

module link_readout
  import merger_pkg::*;
(
  input  logic                   clk_core,
  // The core reset also resets the Ethernet-side staging asynchronously, through its
  // own synchronizer, so it is used both ways on purpose.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   rst_core,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   rst_core_board,
  input  logic                   core_phase,
  input  logic                   clk_link,
  input  logic                   rst_link,
  input  logic                   rst_link_board,
  input  logic [1:0]             link_phase,
  input  logic                   eclk,
  input  logic                   clk_eth,
  input  logic                   rst_eth,
  input  logic                   rst_eth_board,

  // Record from the core
  input  logic                   rec_valid,
  input  logic [RECORD_BITS-1:0] rec_data,
  input  logic                   rec_layout,
  input  logic [2:0]             rec_ahead,
  input  logic [11:0]            rec_bcn,
  input  logic [FRAME_BITS-1:0]  rec_frame,
  output logic                   ro_busy,

  // Timing signals
  input  logic [11:0]            core_bcn,
  input  logic [15:0]            core_orbit,
  input  logic                   core_bcn_valid,
  input  logic                   core_accept,
  input  logic [11:0]            core_accept_bcn,
  input  logic [1:0]             core_accept_orbit,

  // Lanes to the LVDS output buffers
  output logic [LINK_LANES-1:0]  link_data,
  output logic                   link_clk,

  // Readout datagrams, Ethernet domain
  input  logic                   ro_rd_en,
  output logic [32:0]            ro_rd_data,
  output logic                   ro_rd_empty,

  // Register bus, Ethernet domain
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic                   reg_error,
  output logic [31:0]            reg_rdata
);

  localparam int PIPELINE_LOG2  = 9;
  localparam int TAG_BITS       = 16;
  localparam int ENTRY_BITS     = 1 + TAG_BITS + RECORD_BITS + FRAME_BITS;
  localparam int QUEUE_LOG2     = 4;
  localparam int FIFO_LOG2      = 9;
  localparam int DATAGRAM_WORDS = 26;
  localparam int FIFO_WORDS     = 1 << FIFO_LOG2;

  // Settings from the Ethernet domain
  logic [26:0] core_settings;
  logic        settings_valid;
  logic        settings_applied;
  logic        readout_ready;
  logic [15:0] restart_count;
  logic [9:0]  busy_threshold;

  // Capture plan for the link
  logic early_record;
  logic late_record;
  logic early_filler;
  logic late_filler;
  logic core_started;
  logic started_next;
  logic phase_next;
  logic filler_wanted;
  logic capture_late;
  logic sending_filler;
  logic layout_copy;

  // Keep the record phase through a core reset, so that the filler records leave at the
  // record time. Start from the phase of the reset read delay, which the board reset
  // restores. An even read delay puts rec_valid in core phase 1.
  localparam logic RECORD_PHASE_RESET = !READ_DELAY_RESET[0];

  /* verilator lint_off PROCASSINIT */
  logic record_phase = RECORD_PHASE_RESET;
  /* verilator lint_on PROCASSINIT */

  // Plan the next crossing at the end of core phase 0, from its own records: a record in
  // core phase 0 is captured at the end of link phase 0, one in phase 1 at the end of
  // link phase 2. Filler records are sent only from a core reset until the first record,
  // at the edge of the last record, and never where they would keep out a record. In a
  // core reset no announced record comes, because the reset clears the core's pipeline at
  // the same edge.
  assign started_next  = core_started || rec_ahead[0] || rec_ahead[1];
  assign filler_wanted = rst_core || !started_next;

  assign phase_next = rst_core_board             ? RECORD_PHASE_RESET :
                      !rst_core && rec_ahead[1] ? 1'b1 :
                      !rst_core && rec_ahead[0] ? 1'b0 : record_phase;

  always_ff @(posedge clk_core) begin
    if (!core_phase) begin
      early_record <= !rst_core && rec_ahead[0];
      late_record  <= !rst_core && rec_ahead[1];
      early_filler <= filler_wanted && !phase_next && (rst_core || !rec_ahead[0] && !rec_ahead[1]);
      late_filler  <= filler_wanted && phase_next && (rst_core || !rec_ahead[1] && !rec_ahead[2]);
      core_started <= !rst_core && started_next;
      record_phase <= phase_next;
    end
  end

  link_serializer u_serializer (
    .clk_link       (clk_link),
    .rst_link       (rst_link),
    .rst_link_board (rst_link_board),
    .link_phase     (link_phase),
    .eclk           (eclk),
    .rst_core       (rst_core),
    .rec_data       (rec_data),
    .rec_layout     (rec_layout),
    .early_record   (early_record),
    .late_record    (late_record),
    .early_filler   (early_filler),
    .late_filler    (late_filler),
    .capture_late   (capture_late),
    .sending_filler (sending_filler),
    .layout_copy    (layout_copy),
    .link_data      (link_data),
    .link_clk       (link_clk)
  );

  // Pipeline write, one entry per crossing addressed by the low BCN bits. The entry
  // holds the layout, the tag, the record and the frame, from the top down. The tag has
  // no spare bit, so the layout widens the entry by one bit.
  logic [11:0]            rec_orbit;
  logic [TAG_BITS-1:0]    write_tag;
  logic [ENTRY_BITS-1:0]  entry;
  logic                   epoch_started;
  logic                   pipeline_filled;
  logic [PIPELINE_LOG2:0] written;
  logic [11:0]            first_bcn;
  logic [15:0]            first_orbit;

  assign rec_orbit = (rec_bcn > core_bcn) ? core_orbit[11:0] - 1'b1 : core_orbit[11:0];
  assign write_tag = {core_bcn_valid, rec_bcn[11:PIPELINE_LOG2], rec_orbit};

  always_ff @(posedge clk_core) begin
    if (rst_core || !core_bcn_valid) begin
      epoch_started   <= 1'b0;
      pipeline_filled <= 1'b0;
      written         <= '0;
      first_bcn       <= '0;
      first_orbit     <= '0;
    end else begin
      // Note the BCR crossing, at which the BCN turned valid. Records written just
      // after it still belong to crossings in the core pipeline, before the BCR.
      if (!epoch_started) begin
        epoch_started <= 1'b1;
        first_bcn     <= core_bcn;
        first_orbit   <= core_orbit;
      end

      // Count the refill
      if (rec_valid && !pipeline_filled)
        written <= written + 1'b1;
      if (rec_valid && written == (PIPELINE_LOG2 + 1)'(1 << PIPELINE_LOG2) - 1'b1)
        pipeline_filled <= 1'b1;
    end
  end

  // Read port, driven by the copy engine below
  logic                     entry_read;
  logic [PIPELINE_LOG2-1:0] entry_address;

  ram_sdp #(.WIDTH(ENTRY_BITS), .DEPTH_LOG2(PIPELINE_LOG2)) u_pipeline (
    .wr_clk  (clk_core),
    .wr_en   (rec_valid),
    .wr_addr (rec_bcn[PIPELINE_LOG2-1:0]),
    .wr_data ({rec_layout, write_tag, rec_data, rec_frame}),
    .rd_clk  (clk_core),
    .rd_en   (entry_read),
    .rd_addr (entry_address),
    .rd_data (entry)
  );

  // Accepts, queued as descriptors
  typedef struct packed {
    logic [31:0] event_number;
    logic [15:0] orbit;
    logic [11:0] bcn;
    logic        no_data;
  } descriptor_t;

  descriptor_t           queue [1 << QUEUE_LOG2];
  descriptor_t           accepted;
  descriptor_t           head;
  logic [QUEUE_LOG2:0]   queue_write;
  logic [QUEUE_LOG2:0]   queue_read;
  logic [QUEUE_LOG2:0]   queue_count;
  logic                  queue_empty;
  logic                  queue_full;
  logic                  queue_pop;
  logic [31:0]           event_count;
  logic [15:0]           overflow_count;
  logic [15:0]           nodata_count;
  logic [15:0]           accept_orbit;
  logic [1:0]            orbit_lag;
  logic                  before_first;

  // Recover the 16-bit orbit of the accepted crossing from its low bits
  assign orbit_lag    = core_orbit[1:0] - core_accept_orbit;
  assign accept_orbit = core_orbit - 16'(orbit_lag);
  // Compare modulo the orbit count, because a bunch reset restarts it and the crossings
  // before the first BCR then fall in orbit 65535
  logic [27:0] first_distance;

  assign first_distance = {first_orbit, first_bcn} - {accept_orbit, core_accept_bcn};
  assign before_first   = !pipeline_filled && first_distance != '0 && !first_distance[27];

  assign accepted.event_number = event_count;
  assign accepted.orbit        = accept_orbit;
  assign accepted.bcn          = core_accept_bcn;
  assign accepted.no_data      = !core_bcn_valid || !epoch_started || before_first;

  assign queue_count = queue_write - queue_read;
  assign queue_empty = queue_write == queue_read;
  assign queue_full  = queue_write == {~queue_read[QUEUE_LOG2], queue_read[QUEUE_LOG2-1:0]};
  assign head        = queue[queue_read[QUEUE_LOG2-1:0]];

  always_ff @(posedge clk_core) begin
    if (core_accept && readout_ready && !queue_full)
      queue[queue_write[QUEUE_LOG2-1:0]] <= accepted;
  end

  // Every accept takes an event number, so a dropped one leaves a gap
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      queue_write    <= '0;
      event_count    <= '0;
      overflow_count <= '0;
    end else if (core_accept) begin
      event_count <= event_count + 1'b1;
      if (readout_ready && !queue_full)
        queue_write <= queue_write + 1'b1;
      else if (overflow_count != 16'hFFFF)
        overflow_count <= overflow_count + 1'b1;
    end
  end

  // Copy engine
  typedef enum logic [1:0] {COPY_IDLE, COPY_LOAD, COPY_CHECK, COPY_SEND} copy_state_t;

  copy_state_t            copy_state;
  logic [4:0]             word_index;
  logic                   fifo_write;
  logic [32:0]            fifo_word;
  logic [32:0]            fifo_data;
  logic                   fifo_full;
  logic [FIFO_LOG2:0]     fifo_level;
  logic                   fifo_down;
  logic                   entry_collided;
  logic [ENTRY_BITS-1:0]  entry_held;
  logic                   data_valid;
  logic [TAG_BITS-1:0]    expected_tag;
  logic [15:0]            flags;
  logic [RECORD_BITS-1:0] entry_record;
  logic [FRAME_BITS-1:0]  entry_frame;
  logic                   entry_layout;
  logic                   last_word;
  logic                   fifo_room;
  logic                   copy_ready;
  logic [FIFO_LOG2:0]     fifo_level_held;

  // Decide a cycle ahead whether a copy can start. The level may miss the last four
  // words of the datagram before, so five words more are kept free, and a descriptor
  // popped in this cycle no longer counts.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fifo_level_held <= '0;
      fifo_room       <= 1'b0;
      copy_ready      <= 1'b0;
    end else begin
      fifo_level_held <= fifo_level;
      fifo_room       <= fifo_level_held <= (FIFO_LOG2 + 1)'(FIFO_WORDS - DATAGRAM_WORDS - 5);
      copy_ready      <= !fifo_down && fifo_room &&
                         (queue_pop ? queue_write != queue_read + 1'b1 : !queue_empty);
    end
  end

  sync_bit u_eth_down_sync (.clk(clk_core), .d(rst_eth), .q(fifo_down));

  assign entry_address = head.bcn[PIPELINE_LOG2-1:0];
  assign entry_read    = copy_state == COPY_IDLE && copy_ready;
  assign last_word     = word_index == 5'(DATAGRAM_WORDS - 1);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      copy_state     <= COPY_IDLE;
      word_index     <= '0;
      entry_collided <= 1'b0;
    end else begin
      case (copy_state)
        COPY_IDLE:
          if (entry_read) begin
            copy_state     <= COPY_LOAD;
            entry_collided <= rec_valid && rec_bcn[PIPELINE_LOG2-1:0] == entry_address;
          end
        COPY_LOAD:
          copy_state <= COPY_CHECK;
        COPY_CHECK: begin
          copy_state <= COPY_SEND;
          word_index <= '0;
        end
        COPY_SEND:
          // A full FIFO here means its Ethernet side went into reset, which flushes it
          if (fifo_full || last_word)
            copy_state <= COPY_IDLE;
          else
            word_index <= word_index + 1'b1;
      endcase
    end
  end

  assign queue_pop = copy_state == COPY_SEND && (fifo_full || last_word);

  always_ff @(posedge clk_core) begin
    if (rst_core)
      queue_read <= '0;
    else if (queue_pop)
      queue_read <= queue_read + 1'b1;
  end

  logic [31:0] head_event;
  logic [11:0] head_bcn;
  logic [15:0] head_orbit;

  assign head_event = head.event_number;
  assign head_bcn   = head.bcn;
  assign head_orbit = head.orbit;

  // Hold the entry in fabric, because the block RAM output is slow
  assign expected_tag = {1'b1, head.bcn[11:PIPELINE_LOG2], head.orbit[11:0]};

  always_ff @(posedge clk_core) begin
    if (copy_state == COPY_LOAD)
      entry_held <= entry;
  end

  // Check the entry still holds the accepted crossing
  always_ff @(posedge clk_core) begin
    if (rst_core)
      data_valid <= 1'b0;
    else if (copy_state == COPY_CHECK)
      data_valid <= !head.no_data && !entry_collided &&
                    entry_held[FRAME_BITS + RECORD_BITS +: TAG_BITS] == expected_tag;
  end

  assign entry_record = entry_held[FRAME_BITS +: RECORD_BITS];
  assign entry_frame  = entry_held[0 +: FRAME_BITS];
  assign entry_layout = entry_held[ENTRY_BITS-1];
  assign flags        = data_valid ? {12'd0, entry_layout, entry_record[REC_STATUS_LSB + STATUS_TEST],
                                      entry_record[REC_STATUS_LSB + STATUS_EMPTY], 1'b0}
                                   : 16'h0001;

  // Pick the words in two registered steps, first the header, frame and record
  // words, then one of the three
  typedef enum logic [1:0] {PICK_HEADER, PICK_FRAME, PICK_RECORD} pick_t;

  logic [3:0]  frame_index;
  logic [2:0]  record_index;
  logic        pick_write;
  logic        pick_last;
  pick_t       pick_kind;
  logic [31:0] header_word;
  logic [31:0] frame_word;
  logic [31:0] record_word;

  always_ff @(posedge clk_core) begin
    if (copy_state == COPY_CHECK) begin
      frame_index  <= 4'd12;
      record_index <= 3'd4;
    end else begin
      frame_index  <= frame_index + 1'b1;
      record_index <= record_index + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pick_write  <= 1'b0;
      pick_last   <= 1'b0;
      pick_kind   <= PICK_HEADER;
      header_word <= '0;
      frame_word  <= '0;
      record_word <= '0;
    end else begin
      pick_write  <= copy_state == COPY_SEND && !fifo_full;
      pick_last   <= last_word;
      if (word_index < 5'd4)
        pick_kind <= PICK_HEADER;
      else if (word_index < 5'd20)
        pick_kind <= PICK_FRAME;
      else
        pick_kind <= PICK_RECORD;
      frame_word  <= entry_frame[32*frame_index +: 32];
      record_word <= (record_index < 3'd6) ? entry_record[32*record_index +: 32] : '0;
      case (word_index[1:0])
        2'd0:    header_word <= {16'h4D45, 8'h01, 8'h10};
        2'd1:    header_word <= head_event;
        2'd2:    header_word <= {restart_count, flags};
        default: header_word <= {4'd0, head_bcn, head_orbit};
      endcase
    end
  end

  always_comb begin
    case (pick_kind)
      PICK_HEADER: fifo_word = {1'b0, header_word};
      PICK_FRAME:  fifo_word = {1'b0, data_valid ? frame_word : 32'd0};
      default:     fifo_word = {pick_last, data_valid ? record_word : 32'd0};
    endcase
  end

  // Register the word on its way to the FIFO. A write that meets a FIFO in reset is
  // dropped there.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fifo_write <= 1'b0;
      fifo_data  <= '0;
    end else begin
      fifo_write <= pick_write;
      fifo_data  <= fifo_word;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      nodata_count <= '0;
    else if (copy_state == COPY_SEND && word_index == 5'd2 && !data_valid && nodata_count != 16'hFFFF)
      nodata_count <= nodata_count + 1'b1;
  end

  // Busy on a full derandomizer, and while no crossing can be read out
  logic [9:0] queued_words;
  logic [9:0] occupancy;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      queued_words <= '0;
      occupancy    <= '0;
      ro_busy      <= 1'b1;
    end else begin
      // Multiply by 26 with shifts, so no multiplier block is used
      queued_words <= (10'(queue_count) << 4) + (10'(queue_count) << 3) + (10'(queue_count) << 1);
      occupancy    <= 10'(fifo_level_held) + queued_words;
      ro_busy      <= !readout_ready || !core_bcn_valid || fifo_down || occupancy >= busy_threshold;
    end
  end

  // Readout FIFO, both ends reset together
  logic        fifo_rd_en;
  logic [32:0] fifo_rd_data;
  logic        fifo_rd_empty;
  logic        core_down_eth;
  logic [15:0] discard_count;

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(FIFO_LOG2), .OUTPUT_REG(1'b1)) u_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (rst_core),
    .wr_en    (fifo_write),
    .wr_data  (fifo_data),
    .wr_full  (fifo_full),
    .wr_level (fifo_level),
    .rd_clk   (clk_eth),
    .rd_rst   (rst_eth),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_empty (fifo_rd_empty)
  );

  // The FIFO read side resets at once on a core reset, and so must the staging
  reset_sync u_core_down (.clk(clk_eth), .arst(rst_core), .rst(core_down_eth));

  readout_staging u_staging (
    .clk_eth       (clk_eth),
    .rst_eth       (rst_eth),
    .core_down     (core_down_eth),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_empty (fifo_rd_empty),
    .ro_rd_en      (ro_rd_en),
    .ro_rd_data    (ro_rd_data),
    .ro_rd_empty   (ro_rd_empty),
    .discard_count (discard_count)
  );

  // Settings and status crossings
  logic [9:0]   threshold_setting;
  logic [15:0]  restart_master;
  logic         master_valid;
  logic         core_down_last;
  logic [80:0]  core_status;
  logic [80:0]  core_status_eth;
  logic         core_status_valid;
  logic [2:0]   link_status_eth;
  logic         link_status_valid;

  cdc_bus #(.WIDTH(27)) u_settings (
    .src_clk   (clk_eth),
    .src_rst   (rst_eth),
    .src_data  ({master_valid, restart_master, threshold_setting}),
    .dst_clk   (clk_core),
    .dst_rst   (rst_core),
    .dst_data  (core_settings),
    .dst_valid (settings_valid)
  );

  // Take nothing before the Ethernet side marks its copy as valid
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      settings_applied <= 1'b0;
      restart_count    <= '0;
      busy_threshold   <= '0;
    end else if (settings_valid && core_settings[26]) begin
      settings_applied <= 1'b1;
      restart_count    <= core_settings[25:10];
      busy_threshold   <= core_settings[9:0];
    end
  end

  assign readout_ready = settings_valid && settings_applied;

  assign core_status = {ro_busy, readout_ready,
                        5'(queue_count), 10'(fifo_level), event_count, overflow_count, nodata_count};

  cdc_bus #(.WIDTH(81)) u_core_status (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_data  (core_status),
    .dst_clk   (clk_eth),
    .dst_rst   (rst_eth),
    .dst_data  (core_status_eth),
    .dst_valid (core_status_valid)
  );

  cdc_bus #(.WIDTH(3)) u_link_status (
    .src_clk   (clk_link),
    .src_rst   (rst_link),
    .src_data  ({layout_copy, capture_late, sending_filler}),
    .dst_clk   (clk_eth),
    .dst_rst   (rst_eth),
    .dst_data  (link_status_eth),
    .dst_valid (link_status_valid)
  );

  // Registers, unit 3
  localparam logic [11:0] REG_BUSY_THRESHOLD = 12'h000;
  localparam logic [11:0] REG_READOUT_STATUS = 12'h004;
  localparam logic [11:0] REG_EVENT_COUNT    = 12'h005;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h006;
  localparam logic [11:0] REG_NODATA_COUNT   = 12'h007;
  localparam logic [11:0] REG_RESTART_COUNT  = 12'h008;
  localparam logic [11:0] REG_DISCARD_COUNT  = 12'h009;
  localparam logic [11:0] REG_LINK_STATUS    = 12'h00A;

  logic        request_in;
  logic        write_in;
  logic        unit_in;
  logic        page_in;
  logic [3:0]  low_in;
  logic        high_in;
  logic        range_in;
  logic [9:0]  data_in;
  logic        core_valid_in;
  logic        link_valid_in;
  logic        at_threshold;
  logic        at_status;
  logic        at_event;
  logic        at_overflow;
  logic        at_nodata;
  logic        at_restart;
  logic        at_discard;
  logic        at_link;
  logic        core_read;
  logic        unit_match;
  logic        in_reset;
  logic [7:0]  select_next;
  logic        threshold_write;

  logic        request_q;
  logic [7:0]  select_q;
  logic        threshold_write_q;
  logic        threshold_high_q;
  logic        threshold_low_q;
  logic        threshold_accepted;
  logic [9:0]  threshold_data_q;
  logic        answer_read_q;
  logic        refused_q;
  logic        read_refused_q;
  logic        answer_error;
  logic        answer_in_reset_q;

  // Register the bus and its first decode terms beside the unit, so that the decode
  // below starts from registers. The valid flags are sampled at the request's own edge.
  always_ff @(posedge clk_eth) begin
    if (rst_eth)
      request_in <= 1'b0;
    else
      request_in <= reg_req;
    write_in        <= reg_write;
    unit_in         <= reg_addr[15:12] == 4'(UNIT_LINK);
    page_in         <= reg_addr[11:4] == '0;
    low_in          <= reg_addr[3:0];
    high_in         <= reg_wdata[31:FIFO_LOG2 + 1] == '0;
    range_in        <= !reg_wdata[FIFO_LOG2] || reg_wdata[FIFO_LOG2-1:0] == '0;
    data_in         <= reg_wdata[9:0];
    core_valid_in   <= core_status_valid;
    link_valid_in   <= link_status_valid;
  end

  // Compare the page and the low offset bits apart, so that no compare becomes a carry chain
  assign at_threshold = page_in && low_in == REG_BUSY_THRESHOLD[3:0];
  assign at_status    = page_in && low_in == REG_READOUT_STATUS[3:0];
  assign at_event     = page_in && low_in == REG_EVENT_COUNT[3:0];
  assign at_overflow  = page_in && low_in == REG_OVERFLOW_COUNT[3:0];
  assign at_nodata    = page_in && low_in == REG_NODATA_COUNT[3:0];
  assign at_restart   = page_in && low_in == REG_RESTART_COUNT[3:0];
  assign at_discard   = page_in && low_in == REG_DISCARD_COUNT[3:0];
  assign at_link      = page_in && low_in == REG_LINK_STATUS[3:0];

  assign unit_match  = unit_in;
  assign core_read   = at_status || at_event || at_overflow || at_nodata;
  assign in_reset    = (core_read && !core_valid_in) || (at_link && !link_valid_in);
  assign select_next = {at_link, at_discard, at_restart, at_nodata, at_overflow, at_event, at_status, at_threshold};

  assign threshold_write = request_in && write_in && unit_match && at_threshold;

  // Decode the request into a one-hot select and registered terms, so that the answer
  // register sees only registered terms on its clear. The range of the written value is
  // judged from its own registers.
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      request_q         <= 1'b0;
      threshold_write_q <= 1'b0;
      answer_read_q     <= 1'b0;
      refused_q         <= 1'b0;
      read_refused_q    <= 1'b0;
    end else begin
      request_q         <= request_in;
      threshold_write_q <= threshold_write;
      answer_read_q     <= request_in && unit_match && !write_in && !in_reset && select_next != '0;
      refused_q         <= request_in && (!unit_match || (write_in && !at_threshold));
      read_refused_q    <= request_in && unit_match && !write_in && (in_reset || select_next == '0);
    end
    threshold_high_q  <= high_in;
    threshold_low_q   <= range_in;
    threshold_data_q  <= data_in;
    select_q          <= select_next;
    answer_in_reset_q <= unit_match && !write_in && in_reset;
  end

  // A written threshold is taken when it is at most FIFO_WORDS (512), judged in two halves
  assign threshold_accepted = threshold_write_q && threshold_high_q && threshold_low_q;

  assign answer_error = refused_q || read_refused_q || (threshold_write_q && !threshold_accepted);

  // Count core resets, so the new value is in place before the core leaves reset. The
  // count and the threshold are kept through an Ethernet reset, because the core may be in
  // reset as well and then holds no copy to take back. A core reset that starts while the
  // Ethernet clock is stopped is still counted, because core_down_eth is set at once and
  // core_down_last keeps the value seen before the stop.
  always_ff @(posedge clk_eth) begin
    if (rst_eth_board) begin
      restart_master    <= '0;
      master_valid      <= 1'b0;
      threshold_setting <= 10'(17 * DATAGRAM_WORDS);
      core_down_last    <= 1'b0;
    end else begin
      core_down_last <= core_down_eth;

      if (core_down_eth && !core_down_last) begin
        restart_master <= restart_master + 1'b1;
        master_valid   <= 1'b1;
      end

      if (threshold_accepted && !rst_eth)
        threshold_setting <= threshold_data_q;
    end
  end

  // Answer. Status code with an error: 1 unit in reset, 2 refused.
  logic [31:0] read_value;

  assign read_value = ({32{select_q[0]}} & {22'd0, threshold_setting}) |
                      ({32{select_q[1]}} & {15'd0, core_status_eth[80:64]}) |
                      ({32{select_q[2]}} & core_status_eth[63:32]) |
                      ({32{select_q[3]}} & {16'd0, core_status_eth[31:16]}) |
                      ({32{select_q[4]}} & {16'd0, core_status_eth[15:0]}) |
                      ({32{select_q[5]}} & {16'd0, restart_master}) |
                      ({32{select_q[6]}} & {16'd0, discard_count}) |
                      ({32{select_q[7]}} & {29'd0, link_status_eth});

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= request_q;
      reg_error <= answer_error;
      reg_rdata <= ({32{answer_read_q}} & read_value) |
                   {30'd0, answer_error && !answer_in_reset_q, answer_error && answer_in_reset_q};
    end
  end

endmodule
