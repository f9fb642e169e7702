`timescale 1ns/1ps

module tb_front_ivl;

  parameter int LF_BEATS = 1;
  parameter int TF_BEATS = 1;
  parameter int ENTRIES = 1;
  parameter string DIR = ".";

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rst_ahead = 1'b1;
  logic        rst_port = 1'b0;
  logic        lf_in_valid;
  logic [47:0] lf_in_data;
  logic [7:0]  lf_in_flags;
  logic        tf_in_valid;
  logic [31:0] tf_in_data;
  logic        st_credit = 1'b0;
  logic        frame_open = 1'b0;
  logic [47:0] cfg_dq;
  logic [47:0] cfg_inv;
  logic [31:0] cfg_cfl;
  logic        cfg_skip = 1'b0;
  logic        lf_in_ready;
  logic        tf_in_ready;
  logic        st_valid;
  logic [47:0] st_data;
  logic [15:0] st_tile;
  logic [8:0]  st_flags;
  logic [3:0]  st_lf_flags;
  logic        frame_in_done;
  logic        map_complete;
  logic        lf_in_fire;
  logic        zone_open = 1'b1;
  logic        busy;
  logic        busy_state;
  logic        wake;
  logic        st_valid_next;

  logic [15:0] cfg [8];
  logic [55:0] lf [LF_BEATS];
  logic [31:0] tf [TF_BEATS];
  logic [76:0] expected [ENTRIES];
  int          lf_next = 0;
  int          tf_next = 0;
  int          entry = 0;
  int          errors = 0;
  int          owed = 0;

  lfr_front dut (.*, .scan_en(1'b0));

  always #0.5 clk = ~clk;

  initial begin
    $readmemh({DIR, "/cfg.hex"}, cfg);
    $readmemh({DIR, "/lf.hex"}, lf);
    $readmemh({DIR, "/tf.hex"}, tf);
    $readmemh({DIR, "/st.hex"}, expected);
    cfg_dq = {cfg[2], cfg[1], cfg[0]};
    cfg_inv = {cfg[5], cfg[4], cfg[3]};
    cfg_cfl = {cfg[7], cfg[6]};
    repeat (4) @(posedge clk);
    rst_ahead <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    repeat (8) @(posedge clk);
    frame_open <= 1'b1;
    wait (entry == ENTRIES);
    repeat (100) @(posedge clk);
    $display("%0d of %0d entries, %0d errors", entry, ENTRIES, errors);
    $display("%s", errors == 0 ? "FRONT IVL PASS" : "FRONT IVL FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("timeout at entry %0d of %0d", entry, ENTRIES);
    $display("FRONT IVL FAIL");
    $finish;
  end

  // sources that always offer the next beat
  always @(negedge clk) begin
    lf_in_valid = !rst && lf_next < LF_BEATS;
    {lf_in_flags, lf_in_data} = lf[lf_next < LF_BEATS ? lf_next : 0];
    tf_in_valid = !rst && tf_next < TF_BEATS;
    tf_in_data = tf[tf_next < TF_BEATS ? tf_next : 0];
  end

  always @(posedge clk) begin
    if (lf_in_valid && lf_in_ready) lf_next <= lf_next + 1;
    if (tf_in_valid && tf_in_ready) tf_next <= tf_next + 1;
  end

  // every entry is compared with !==, so an X anywhere counts as an error
  always @(posedge clk) begin
    if (!rst && busy !== 1'b0 && busy !== 1'b1) begin
      errors <= errors + 1;
      $display("busy is %b", busy);
    end
    st_credit <= owed > 0;
    owed <= owed + int'(st_valid) - int'(owed > 0);
    if (st_valid) begin
      if ({st_lf_flags, st_flags, st_tile, st_data} !== expected[entry]) begin
        errors <= errors + 1;
        $display("entry %0d: %h %h %h %h, expected %h", entry, st_data, st_tile, st_flags, st_lf_flags, expected[entry]);
      end
      entry <= entry + 1;
    end
  end

endmodule
