`timescale 1ns / 1ps

module reset_x_tb;

  localparam int POWER_UP_AHB_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int WINDOW_CYCLES = 400;
  localparam int OUTPUTS = 6;
  localparam int PHASES = 3;

  localparam int PIX_L_TREADY = 0;
  localparam int PIX_R_TREADY = 1;
  localparam int RES_TVALID = 2;
  localparam int RES_TLAST = 3;
  localparam int AHB_HREADYOUT = 4;
  localparam int AHB_HRESP = 5;

  localparam int POWER_UP = 0;
  localparam int CORE_ALONE = 1;
  localparam int AHB_ALONE = 2;

  logic         clk_core = 1'b0;
  logic         clk_ahb = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ahb_n = 1'b0;
  logic         pix_l_tready;
  logic         pix_r_tready;
  logic [127:0] res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [7:0]   scan_out;

  string        output_names [OUTPUTS] = '{"pix_l_tready", "pix_r_tready", "res_tvalid", "res_tlast", "ahb_hreadyout", "ahb_hresp"};
  string        phase_names [PHASES] = '{"power-up", "core reset alone", "register reset alone"};
  int           phase = POWER_UP;
  logic         core_checking = 1'b0;
  logic         ahb_checking = 1'b0;
  int           checks [PHASES][OUTPUTS];
  int           unknowns [PHASES][OUTPUTS];
  realtime      first_unknown [PHASES][OUTPUTS];

  // clk_ahb is offset by 0.37 ns, so that none of its edges meets one of clk_core
  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #1.25 clk_ahb = ~clk_ahb;
  end

  // idle inputs. res_tready is held low, so that a port register without a reset keeps
  // its unknown value instead of reloading every cycle.
  stereo_tracker dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_ahb      (clk_ahb),
    .rst_ahb_n    (rst_ahb_n),
    .pix_l_tdata  (32'd0),
    .pix_l_tvalid (1'b0),
    .pix_l_tlast  (1'b0),
    .pix_l_tuser  (1'b0),
    .pix_l_tready (pix_l_tready),
    .pix_r_tdata  (32'd0),
    .pix_r_tvalid (1'b0),
    .pix_r_tlast  (1'b0),
    .pix_r_tuser  (1'b0),
    .pix_r_tready (pix_r_tready),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tlast    (res_tlast),
    .res_tready   (1'b0),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // unknown checks at mid-cycle. Icarus reported false unknowns from $isunknown on a
  // concatenation, so every output is tested alone by its XOR reduction.
  task automatic sample(input int output_index, input logic value);
    checks[phase][output_index]++;
    if (^value === 1'bx) begin
      if (unknowns[phase][output_index] == 0) begin
        first_unknown[phase][output_index] = $realtime;
      end
      unknowns[phase][output_index]++;
    end
  endtask

  // how unknown the start is, for the record
  int start_unknowns = 0;

  initial begin
    @(negedge clk_core);
    start_unknowns += (^pix_l_tready === 1'bx) + (^pix_r_tready === 1'bx) + (^res_tvalid === 1'bx) + (^res_tlast === 1'bx);
  end

  initial begin
    @(negedge clk_ahb);
    start_unknowns += (^ahb_hreadyout === 1'bx) + (^ahb_hresp === 1'bx);
  end

  always @(negedge clk_core) begin
    if (core_checking) begin
      sample(PIX_L_TREADY, pix_l_tready);
      sample(PIX_R_TREADY, pix_r_tready);
      sample(RES_TVALID, res_tvalid);
      sample(RES_TLAST, res_tlast);
    end
  end

  always @(negedge clk_ahb) begin
    if (ahb_checking) begin
      sample(AHB_HREADYOUT, ahb_hreadyout);
      sample(AHB_HRESP, ahb_hresp);
    end
  end

  task automatic settle_then_check();
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        core_checking = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_ahb);
        ahb_checking = 1'b1;
      end
    join
  endtask

  // reset schedule. Both pins fall at time 0 and rise together. Each pin then falls alone,
  // and checking goes on through its reset.
  initial begin
    repeat (POWER_UP_AHB_CYCLES) @(posedge clk_ahb);
    #0.21;
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    settle_then_check();
    repeat (WINDOW_CYCLES) @(posedge clk_ahb);

    #0.13;
    phase = CORE_ALONE;
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.29;
    rst_core_n = 1'b1;
    repeat (SETTLE_CYCLES + WINDOW_CYCLES) @(posedge clk_ahb);

    #0.41;
    phase = AHB_ALONE;
    rst_ahb_n = 1'b0;
    repeat (AHB_RESET_CYCLES) @(posedge clk_ahb);
    #0.17;
    rst_ahb_n = 1'b1;
    repeat (SETTLE_CYCLES + WINDOW_CYCLES) @(posedge clk_ahb);

    report();
    $finish;
  end

  task automatic report();
    $timeformat(-9, 2, " ns", 0);
    $display("note: power-up checks start %0d cycles of each clock after both pins rise, later ones at the pin's fall,",
             SETTLE_CYCLES);
    $display("note: and each phase lasts at least %0d clk_ahb cycles after the rise", WINDOW_CYCLES);
    $display("note: %0d of %0d outputs were unknown at the first falling edge of their clock", start_unknowns, OUTPUTS);
    $display("note: scan_out is not checked, as the chains are stitched only in the layout");
    for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        int total;
        int unknown;
        total = checks[phase_index][output_index];
        unknown = unknowns[phase_index][output_index];
        if (unknown == 0) begin
          $display("%s %s %s: 0 or 1 at %0d of %0d checks", total > 0 ? "PASS" : "FAIL", phase_names[phase_index],
                   output_names[output_index], total, total);
        end else begin
          $display("FAIL %s %s: unknown at %0d of %0d checks, first at %t", phase_names[phase_index],
                   output_names[output_index], unknown, total, first_unknown[phase_index][output_index]);
        end
      end
    end
  endtask

endmodule
