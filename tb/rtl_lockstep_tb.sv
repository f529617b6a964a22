`timescale 1ns / 1ps

module rtl_lockstep_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real AHB_PERIOD_NS = 2.5;
  // keeps every register clock edge at least 0.12 ns from a core clock edge
  localparam real AHB_PHASE_NS = 0.37;
  // inputs change this long after the rising edge, and outputs are compared at the falling edge
  localparam real CORE_DRIVE_NS = 0.25;
  localparam real AHB_DRIVE_NS = 0.6;
  localparam int ROW_BEATS = 256;
  localparam int POWER_UP_CYCLES = 24;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_FAST_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_MATCH_DISTANCE = 12'h014;
  localparam logic [11:0] REG_FRAME_ROWS = 12'h018;
  localparam logic [11:0] REG_FOCAL = 12'h01C;
  localparam logic [11:0] REG_BASELINE = 12'h020;
  localparam logic [11:0] REG_CENTER_X = 12'h024;
  localparam logic [11:0] REG_CENTER_Y = 12'h028;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h040;
  localparam logic [11:0] REG_FRAME_CRC = 12'h060;
  localparam logic [11:0] REG_CRC_FRAME = 12'h064;

  // every mapped address, then some that hold no register
  localparam int READ_ADDRESSES = 24;
  localparam logic [11:0] READ_ADDRESS [READ_ADDRESSES] = '{
    12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h064,
    12'h00C, 12'h030, 12'h068, 12'hFFC
  };

  // run settings
  int unsigned seed = 1;
  longint run_cycles = 2000000;
  int frame_rows = 16;
  int long_frame_rows = 56;
  int dot_spacing = 131;
  int gap_percent = 15;
  int stall_percent = 25;
  longint reset_interval = 40000;

  // clocks
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(AHB_PHASE_NS);
    forever #(AHB_PERIOD_NS / 2.0) clk_ahb = ~clk_ahb;
  end

  // shared inputs
  logic         rst_core_n = 1'b0;
  logic         rst_ahb_n = 1'b0;
  logic [31:0]  pix_l_tdata = '0;
  logic         pix_l_tvalid = 1'b0;
  logic         pix_l_tlast = 1'b0;
  logic         pix_l_tuser = 1'b0;
  logic [31:0]  pix_r_tdata = '0;
  logic         pix_r_tvalid = 1'b0;
  logic         pix_r_tlast = 1'b0;
  logic         pix_r_tuser = 1'b0;
  logic         res_tready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = TRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  // outputs of the two tops
  logic         rtl_pix_l_tready;
  logic         rtl_pix_r_tready;
  logic [127:0] rtl_res_tdata;
  logic         rtl_res_tvalid;
  logic         rtl_res_tlast;
  logic [31:0]  rtl_ahb_hrdata;
  logic         rtl_ahb_hreadyout;
  logic         rtl_ahb_hresp;
  logic [7:0]   rtl_scan_out;
  logic         gate_pix_l_tready;
  logic         gate_pix_r_tready;
  logic [127:0] gate_res_tdata;
  logic         gate_res_tvalid;
  logic         gate_res_tlast;
  logic [31:0]  gate_ahb_hrdata;
  logic         gate_ahb_hreadyout;
  logic         gate_ahb_hresp;
  logic [7:0]   gate_scan_out;

  stereo_tracker rtl (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_ahb      (clk_ahb),
    .rst_ahb_n    (rst_ahb_n),
    .pix_l_tdata  (pix_l_tdata),
    .pix_l_tvalid (pix_l_tvalid),
    .pix_l_tlast  (pix_l_tlast),
    .pix_l_tuser  (pix_l_tuser),
    .pix_l_tready (rtl_pix_l_tready),
    .pix_r_tdata  (pix_r_tdata),
    .pix_r_tvalid (pix_r_tvalid),
    .pix_r_tlast  (pix_r_tlast),
    .pix_r_tuser  (pix_r_tuser),
    .pix_r_tready (rtl_pix_r_tready),
    .res_tdata    (rtl_res_tdata),
    .res_tvalid   (rtl_res_tvalid),
    .res_tlast    (rtl_res_tlast),
    .res_tready   (res_tready),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (rtl_ahb_hrdata),
    .ahb_hreadyout(rtl_ahb_hreadyout),
    .ahb_hresp    (rtl_ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (rtl_scan_out)
  );

  stereo_tracker_netlist gate (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_ahb      (clk_ahb),
    .rst_ahb_n    (rst_ahb_n),
    .pix_l_tdata  (pix_l_tdata),
    .pix_l_tvalid (pix_l_tvalid),
    .pix_l_tlast  (pix_l_tlast),
    .pix_l_tuser  (pix_l_tuser),
    .pix_l_tready (gate_pix_l_tready),
    .pix_r_tdata  (pix_r_tdata),
    .pix_r_tvalid (pix_r_tvalid),
    .pix_r_tlast  (pix_r_tlast),
    .pix_r_tuser  (pix_r_tuser),
    .pix_r_tready (gate_pix_r_tready),
    .res_tdata    (gate_res_tdata),
    .res_tvalid   (gate_res_tvalid),
    .res_tlast    (gate_res_tlast),
    .res_tready   (res_tready),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (gate_ahb_hrdata),
    .ahb_hreadyout(gate_ahb_hreadyout),
    .ahb_hresp    (gate_ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (gate_scan_out)
  );

  // random streams, one per purpose, so that a change in one leaves the others as they were
  localparam int STREAM_LEFT = 0;
  localparam int STREAM_RIGHT = 1;
  localparam int STREAM_SINK = 2;
  localparam int STREAM_AHB = 3;
  localparam int STREAM_RESET = 4;
  localparam int STREAM_SCAN = 5;
  localparam int STREAMS = 6;

  longint unsigned random_state [STREAMS];

  function automatic longint unsigned next_random(int stream);
    longint unsigned value;
    value = random_state[stream];
    value ^= value >> 12;
    value ^= value << 25;
    value ^= value >> 27;
    random_state[stream] = value;
    return value * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int unsigned draw(int stream, int unsigned range);
    return int'((next_random(stream) >> 32) % longint'(range));
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned value;
    value = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    value ^= value >> 15;
    value *= 32'h2C1B3C6D;
    value ^= value >> 12;
    value *= 32'h297A2D39;
    value ^= value >> 15;
    return value;
  endfunction

  // scene: a texture within the corner threshold with sparse bright and dark dots
  function automatic logic [7:0] scene_pixel(int x, int y);
    int unsigned value;
    value = mix(x + 4096, y, seed);
    if (value % dot_spacing == 0) begin
      if ((value >> 8) % 10 < 7)
        return 8'(140 + (value >> 12) % 80);
      return 8'(76 - (value >> 12) % 60);
    end
    return 8'(100 + (value >> 16) % 17);
  endfunction

  // the right eye sees the scene shifted by the frame's disparity, and the scene moves between frames
  function automatic logic [31:0] beat_pixels(int eye, int frame, int row, int beat);
    logic [31:0] pixels;
    int disparity;
    int motion;
    disparity = 3 + (frame * 29 + int'(seed % 7)) % 120;
    motion = frame * 2;
    for (int k = 0; k < 4; k++)
      pixels[8 * k +: 8] = scene_pixel(4 * beat + k + motion + (eye == 1 ? disparity : 0), row);
    return pixels;
  endfunction

  // counts
  longint core_cycle = 0;
  longint ahb_cycle = 0;
  longint core_compared = 0;
  longint idle_data_differs = 0;
  longint ahb_compared = 0;
  longint records = 0;
  longint features = 0;
  longint trailers = 0;
  longint trailers_with_features = 0;
  longint trailers_with_drops = 0;
  longint beats_taken [2] = '{0, 0};
  longint reads = 0;
  longint writes = 0;
  longint errors = 0;
  longint crc_reads = 0;
  longint crc_reads_set = 0;
  longint frame_count_reads_set = 0;
  int core_resets = 0;
  int ahb_resets = 0;
  int both_resets = 0;
  bit core_compare_on = 1'b0;
  bit ahb_compare_on = 1'b0;
  bit mismatch = 1'b0;

  task automatic report();
    $display("lockstep: core_cycles=%0d ahb_cycles=%0d core_compared=%0d idle_data_differs=%0d ahb_compared=%0d beats_left=%0d beats_right=%0d records=%0d features=%0d frames=%0d frames_with_features=%0d frames_with_drops=%0d reads=%0d writes=%0d errors=%0d crc_reads=%0d crc_reads_set=%0d frame_count_reads_set=%0d core_resets=%0d ahb_resets=%0d both_resets=%0d",
             core_cycle, ahb_cycle, core_compared, idle_data_differs, ahb_compared, beats_taken[0], beats_taken[1], records, features,
             trailers, trailers_with_features, trailers_with_drops, reads, writes, errors, crc_reads, crc_reads_set, frame_count_reads_set,
             core_resets, ahb_resets, both_resets);
  endtask

  function automatic void differ(string port, logic [127:0] rtl_value, logic [127:0] gate_value);
    if (mismatch)
      return;
    mismatch = 1'b1;
    $display("MISMATCH at %0.3f ns (core cycle %0d): %s rtl %0h netlist %0h", $realtime, core_cycle, port, rtl_value, gate_value);
  endfunction

  // core side comparison and stream handshakes, both read at the falling edge
  bit left_taken = 1'b0;
  bit right_taken = 1'b0;

  always @(negedge clk_core) begin
    if (core_compare_on) begin
      core_compared++;
      if (rtl_pix_l_tready !== gate_pix_l_tready)
        differ("pix_l_tready", 128'(rtl_pix_l_tready), 128'(gate_pix_l_tready));
      if (rtl_pix_r_tready !== gate_pix_r_tready)
        differ("pix_r_tready", 128'(rtl_pix_r_tready), 128'(gate_pix_r_tready));
      if (rtl_res_tvalid !== gate_res_tvalid)
        differ("res_tvalid", 128'(rtl_res_tvalid), 128'(gate_res_tvalid));
      // until the first record the port register holds data from unreset pipeline registers, whose power-up
      // values differ between the two, so data and last are compared only with valid before it
      if ((rtl_res_tvalid || records != 0) && rtl_res_tlast !== gate_res_tlast)
        differ("res_tlast", 128'(rtl_res_tlast), 128'(gate_res_tlast));
      if ((rtl_res_tvalid || records != 0) && rtl_res_tdata !== gate_res_tdata)
        differ("res_tdata", rtl_res_tdata, gate_res_tdata);
      if (!rtl_res_tvalid && records == 0 && {rtl_res_tlast, rtl_res_tdata} !== {gate_res_tlast, gate_res_tdata})
        idle_data_differs++;
    end
    left_taken = pix_l_tvalid && rtl_pix_l_tready;
    right_taken = pix_r_tvalid && rtl_pix_r_tready;
    if (core_compare_on && rtl_res_tvalid && res_tready) begin
      records++;
      if (rtl_res_tdata[127:126] == 2'b10) begin
        trailers++;
        if (rtl_res_tdata[55:46] != 0)
          trailers_with_features++;
        if (rtl_res_tdata[30:15] != 0)
          trailers_with_drops++;
      end else begin
        features++;
      end
    end
  end

  // pixel sources
  int source_frame [2] = '{0, 0};
  int source_row [2] = '{0, 0};
  int source_beat [2] = '{0, 0};
  int source_rows [2] = '{16, 16};
  int source_blank [2] = '{0, 0};
  int stream_rows = 16;

  task automatic drive_eye(int eye, bit taken);
    bit valid;
    logic [31:0] data;
    if (taken) begin
      beats_taken[eye]++;
      source_beat[eye]++;
      if (source_beat[eye] == ROW_BEATS) begin
        source_beat[eye] = 0;
        source_row[eye]++;
        if (source_row[eye] == source_rows[eye]) begin
          source_row[eye] = 0;
          source_frame[eye]++;
          source_rows[eye] = stream_rows;
          source_blank[eye] = int'(draw(eye, 400));
        end
      end
    end
    valid = eye == 0 ? pix_l_tvalid : pix_r_tvalid;
    if (valid && !taken)
      return;
    if (source_blank[eye] > 0) begin
      source_blank[eye]--;
      valid = 1'b0;
    end else begin
      valid = draw(eye, 100) >= gap_percent;
    end
    data = beat_pixels(eye, source_frame[eye], source_row[eye], source_beat[eye]);
    if (eye == 0) begin
      pix_l_tvalid = valid;
      pix_l_tdata = valid ? data : 32'(next_random(eye));
      pix_l_tlast = valid ? source_beat[eye] == ROW_BEATS - 1 : draw(eye, 2) == 0;
      pix_l_tuser = valid ? source_beat[eye] == 0 && source_row[eye] == 0 : draw(eye, 2) == 0;
    end else begin
      pix_r_tvalid = valid;
      pix_r_tdata = valid ? data : 32'(next_random(eye));
      pix_r_tlast = valid ? source_beat[eye] == ROW_BEATS - 1 : draw(eye, 2) == 0;
      pix_r_tuser = valid ? source_beat[eye] == 0 && source_row[eye] == 0 : draw(eye, 2) == 0;
    end
  endtask

  // result sink with random stalls and some long holds
  int hold_left = 0;

  task automatic drive_sink();
    if (hold_left > 0) begin
      hold_left--;
      res_tready = 1'b0;
    end else if (draw(STREAM_SINK, 1000) < 3) begin
      hold_left = 50 + int'(draw(STREAM_SINK, 600));
      res_tready = 1'b0;
    end else begin
      res_tready = draw(STREAM_SINK, 100) >= stall_percent;
    end
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    #(CORE_DRIVE_NS);
    drive_eye(0, left_taken);
    drive_eye(1, right_taken);
    drive_sink();
    scan_in = 8'(draw(STREAM_SCAN, 256));
  end

  // AHB-Lite master on a layer with one other slave, whose data phases may add wait states
  localparam int PHASE_NONE = 0;
  localparam int PHASE_OURS = 1;
  localparam int PHASE_OTHER = 2;

  int data_phase = PHASE_NONE;
  bit data_write = 1'b0;
  logic [11:0] data_address = '0;
  logic [31:0] data_value = '0;
  bit data_priority = 1'b0;
  int other_waits = 0;
  int planned_other_waits = 0;
  logic [31:0] address_value = '0;
  bit address_priority = 1'b0;
  int burst_left = 0;
  bit ahb_advance = 1'b0;

  // calibration that is written first after each register reset, and again when refused
  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
  } write_t;

  write_t priority_writes [$];

  assign ahb_hready = data_phase == PHASE_OTHER ? other_waits == 0 : data_phase == PHASE_OURS ? rtl_ahb_hreadyout : 1'b1;

  function automatic logic [31:0] calibration_value(logic [11:0] address);
    case (address)
      REG_FAST_THRESHOLD: return 32'(12 + draw(STREAM_AHB, 28));
      REG_MATCH_DISTANCE: return 32'(5 + draw(STREAM_AHB, 40));
      REG_FRAME_ROWS:     return 32'(stream_rows);
      REG_FOCAL:          return 32'(200 + draw(STREAM_AHB, 700));
      REG_BASELINE:       return 32'(500 + draw(STREAM_AHB, 1500));
      REG_CENTER_X:       return 32'(300 + draw(STREAM_AHB, 400));
      REG_CENTER_Y:       return 32'(200 + draw(STREAM_AHB, 400));
      default:            return 32'(next_random(STREAM_AHB));
    endcase
  endfunction

  function automatic void queue_calibration();
    logic [11:0] addresses [7] = '{REG_FRAME_ROWS, REG_FAST_THRESHOLD, REG_MATCH_DISTANCE, REG_FOCAL, REG_BASELINE,
                                   REG_CENTER_X, REG_CENTER_Y};
    priority_writes.delete();
    foreach (addresses[k]) begin
      write_t entry;
      entry.address = addresses[k];
      entry.value = calibration_value(addresses[k]);
      priority_writes.push_back(entry);
    end
  endfunction

  function automatic void address_phase(bit select, logic [1:0] trans, bit write, logic [11:0] address,
                                        logic [2:0] size, logic [31:0] value, bit from_queue);
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    address_value = value;
    address_priority = from_queue;
  endfunction

  function automatic void next_address_phase();
    int choice;
    logic [11:0] address;
    if (burst_left > 0) begin
      burst_left--;
      address_phase(1'b1, TRANS_SEQ, 1'b0, ahb_haddr + 12'd4, 3'b010, '0, 1'b0);
      return;
    end
    if (priority_writes.size() != 0) begin
      write_t entry;
      entry = priority_writes.pop_front();
      address_phase(1'b1, TRANS_NONSEQ, 1'b1, entry.address, 3'b010, entry.value, 1'b1);
      return;
    end
    planned_other_waits = 0;
    choice = int'(draw(STREAM_AHB, 100));
    if (choice < 25) begin
      address_phase(draw(STREAM_AHB, 2) == 0, TRANS_IDLE, draw(STREAM_AHB, 2) == 0, 12'(next_random(STREAM_AHB)),
                    3'b010, '0, 1'b0);
    end else if (choice < 33) begin
      planned_other_waits = int'(draw(STREAM_AHB, 4));
      address_phase(1'b0, TRANS_NONSEQ, draw(STREAM_AHB, 2) == 0, 12'(next_random(STREAM_AHB)), 3'b010,
                    32'(next_random(STREAM_AHB)), 1'b0);
    end else if (choice < 36) begin
      // byte and halfword transfers, which the slave refuses with ERROR
      if (draw(STREAM_AHB, 2) == 0)
        address_phase(1'b1, TRANS_NONSEQ, draw(STREAM_AHB, 2) == 0, 12'h018 + 12'(2 * draw(STREAM_AHB, 2)), 3'b001,
                      32'(next_random(STREAM_AHB)), 1'b0);
      else
        address_phase(1'b1, TRANS_NONSEQ, draw(STREAM_AHB, 2) == 0, 12'h040 + 12'(draw(STREAM_AHB, 4)), 3'b000,
                      32'(next_random(STREAM_AHB)), 1'b0);
    end else if (choice < 44) begin
      address = REG_FAST_THRESHOLD + 12'(4 * draw(STREAM_AHB, 7));
      address_phase(1'b1, TRANS_NONSEQ, 1'b1, address, 3'b010, calibration_value(address), 1'b0);
    end else if (choice < 48) begin
      address_phase(1'b1, TRANS_NONSEQ, 1'b1, REG_STATUS, 3'b010, 32'(draw(STREAM_AHB, 2)), 1'b0);
    end else if (choice < 51) begin
      address = READ_ADDRESS[draw(STREAM_AHB, READ_ADDRESSES)];
      address_phase(1'b1, TRANS_NONSEQ, 1'b1, address, 3'b010, 32'(next_random(STREAM_AHB)), 1'b0);
    end else if (choice < 56) begin
      burst_left = 10;
      address_phase(1'b1, TRANS_NONSEQ, 1'b0, REG_FRAME_COUNT, 3'b010, '0, 1'b0);
    end else if (choice < 72) begin
      address = draw(STREAM_AHB, 3) == 1 ? REG_FRAME_CRC : REG_CRC_FRAME;
      address_phase(1'b1, TRANS_NONSEQ, 1'b0, address, 3'b010, '0, 1'b0);
    end else begin
      address = READ_ADDRESS[draw(STREAM_AHB, READ_ADDRESSES)];
      address_phase(1'b1, TRANS_NONSEQ, 1'b0, address, 3'b010, '0, 1'b0);
    end
  endfunction

  // the end of a data phase is read at the falling edge before the rising edge that ends it
  always @(negedge clk_ahb) begin
    if (ahb_compare_on) begin
      ahb_compared++;
      if (rtl_ahb_hreadyout !== gate_ahb_hreadyout)
        differ("ahb_hreadyout", 128'(rtl_ahb_hreadyout), 128'(gate_ahb_hreadyout));
      if (rtl_ahb_hresp !== gate_ahb_hresp)
        differ("ahb_hresp", 128'(rtl_ahb_hresp), 128'(gate_ahb_hresp));
      if (rtl_ahb_hrdata !== gate_ahb_hrdata)
        differ("ahb_hrdata", 128'(rtl_ahb_hrdata), 128'(gate_ahb_hrdata));
    end
    ahb_advance = ahb_hready;
    if (ahb_compare_on && ahb_hready && data_phase == PHASE_OURS) begin
      if (rtl_ahb_hresp) begin
        errors++;
        if (data_priority) begin
          write_t entry;
          entry.address = data_address;
          entry.value = data_value;
          priority_writes.push_front(entry);
        end
      end else if (data_write) begin
        writes++;
      end else begin
        reads++;
        if (data_address == REG_FRAME_CRC || data_address == REG_CRC_FRAME) begin
          crc_reads++;
          if (rtl_ahb_hrdata != 0)
            crc_reads_set++;
        end
        if (data_address == REG_FRAME_COUNT && rtl_ahb_hrdata != 0)
          frame_count_reads_set++;
      end
    end
  end

  always @(posedge clk_ahb) begin
    ahb_cycle++;
    #(AHB_DRIVE_NS);
    if (ahb_advance) begin
      if (ahb_hsel && ahb_htrans[1]) begin
        data_phase = PHASE_OURS;
        data_write = ahb_hwrite;
        data_address = ahb_haddr;
        data_value = address_value;
        data_priority = address_priority;
      end else if (ahb_htrans[1]) begin
        data_phase = PHASE_OTHER;
        data_write = ahb_hwrite;
        other_waits = planned_other_waits;
        data_priority = 1'b0;
      end else begin
        data_phase = PHASE_NONE;
        data_write = 1'b0;
        data_priority = 1'b0;
      end
      ahb_hwdata = data_write ? address_value : 32'(next_random(STREAM_AHB));
      if (rst_ahb_n || draw(STREAM_AHB, 4) == 0) begin
        next_address_phase();
      end else begin
        burst_left = 0;
        address_phase(1'b0, TRANS_IDLE, 1'b0, '0, 3'b010, '0, 1'b0);
      end
    end else if (data_phase == PHASE_OTHER && other_waits > 0) begin
      other_waits--;
    end
  end

  // resets: both at power-up, then each alone and both together in mid-traffic
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic pulse_core_reset();
    int length;
    length = 2 + int'(draw(STREAM_RESET, 11));
    $display("reset: rst_core_n low at %0.3f ns for %0d cycles, after %0d records and %0d frames", $realtime, length,
             records, trailers);
    rst_core_n = 1'b0;
    core_cycles(length);
    #0.3;
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset();
    int length;
    length = 1 + int'(draw(STREAM_RESET, 6));
    $display("reset: rst_ahb_n low at %0.3f ns for %0d register cycles, after %0d reads", $realtime, length, reads);
    rst_ahb_n = 1'b0;
    repeat (length) @(posedge clk_ahb);
    #0.9;
    rst_ahb_n = 1'b1;
    queue_calibration();
  endtask

  // rounds of a core reset alone, a register reset alone and both, the frame length changed before the last
  task automatic both_resets_together();
    int offset;
    offset = int'(draw(STREAM_RESET, 6));
    if (both_resets % 2 == 0)
      offset = -offset;
    $display("reset: both, rst_ahb_n %0d core cycles after rst_core_n", offset);
    fork
      begin
        if (offset < 0)
          core_cycles(-offset);
        #0.3;
        pulse_core_reset();
      end
      begin
        if (offset > 0)
          core_cycles(offset);
        #0.2;
        pulse_ahb_reset();
      end
    join
  endtask

  task automatic mid_traffic_resets();
    forever begin
      core_cycles(int'(reset_interval) + int'(draw(STREAM_RESET, 10000)));
      #0.3;
      core_resets++;
      pulse_core_reset();
      core_cycles(int'(reset_interval) + int'(draw(STREAM_RESET, 10000)));
      #0.3;
      ahb_resets++;
      pulse_ahb_reset();
      core_cycles(int'(reset_interval) + int'(draw(STREAM_RESET, 10000)));
      stream_rows = stream_rows == frame_rows ? long_frame_rows : frame_rows;
      core_cycles(int'(draw(STREAM_RESET, 10000)));
      both_resets++;
      both_resets_together();
    end
  endtask

  initial begin
    longint unsigned mixed;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("frame_rows=%d", frame_rows));
    void'($value$plusargs("long_frame_rows=%d", long_frame_rows));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stalls=%d", stall_percent));
    void'($value$plusargs("reset_interval=%d", reset_interval));
    for (int stream = 0; stream < STREAMS; stream++) begin
      mixed = {32'(mix(seed, stream, 32'h5EED)), 32'(mix(stream, seed, 32'hC10C))};
      random_state[stream] = mixed == 0 ? 64'd1 : mixed;
    end
    stream_rows = frame_rows;
    source_rows = '{frame_rows, frame_rows};
    $display("lockstep: seed %0d, %0d core cycles, frames of %0d and %0d rows", seed, run_cycles, frame_rows, long_frame_rows);

    // power-up, the pins kept off both clocks' edges
    core_cycles(POWER_UP_CYCLES);
    #0.3;
    rst_core_n = 1'b1;
    core_compare_on = 1'b1;
    core_cycles(int'(draw(STREAM_RESET, 5)));
    #0.2;
    rst_ahb_n = 1'b1;
    ahb_compare_on = 1'b1;
    queue_calibration();

    fork
      mid_traffic_resets();
    join_none
    while (core_cycle < run_cycles)
      @(posedge clk_core);
    report();
    $finish;
  end

  // the first difference ends the run
  always @(posedge clk_core)
    if (mismatch) begin
      report();
      $finish;
    end

endmodule
