// Register block unit test

`timescale 1ns / 1ps

module tb_gpm_regs;

  parameter int LANES = 4;

  // Core clock at 2 ns and AXI clock at 4 ns, rising together on every other core edge
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst = 1'b1;
  logic axi_rst = 1'b1;

  initial begin
    #1;
    forever begin
      clk = 1'b1;
      #1;
      clk = 1'b0;
      #1;
    end
  end

  initial begin
    #1;
    forever begin
      axi_clk = 1'b1;
      #2;
      axi_clk = 1'b0;
      #2;
    end
  end

  // Ports
  logic [11:0]      awaddr;
  logic             awvalid;
  logic             awready;
  logic [31:0]      wdata;
  logic [3:0]       wstrb;
  logic             wvalid;
  logic             wready;
  logic [1:0]       bresp;
  logic             bvalid;
  logic             bready;
  logic [11:0]      araddr;
  logic             arvalid;
  logic             arready;
  logic [31:0]      rdata;
  logic [1:0]       rresp;
  logic             rvalid;
  logic             rready;
  logic             ev_cu;
  logic [LANES-1:0] ev_hyp_done;
  logic [LANES-1:0] ev_hyp_stopped;
  logic             ev_res_beat = 1'b0;
  logic             ev_res_valid = 1'b0;
  logic             ev_busy;
  logic             ev_job_error;
  logic [4:0]       err_set;
  logic             st_loading;
  logic             st_evaluating;
  logic             st_result_waiting;

  gpm_regs #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .axi_clk           (axi_clk),
    .axi_rst           (axi_rst),
    .s_axi_awaddr      (awaddr),
    .s_axi_awvalid     (awvalid),
    .s_axi_awready     (awready),
    .s_axi_wdata       (wdata),
    .s_axi_wstrb       (wstrb),
    .s_axi_wvalid      (wvalid),
    .s_axi_wready      (wready),
    .s_axi_bresp       (bresp),
    .s_axi_bvalid      (bvalid),
    .s_axi_bready      (bready),
    .s_axi_araddr      (araddr),
    .s_axi_arvalid     (arvalid),
    .s_axi_arready     (arready),
    .s_axi_rdata       (rdata),
    .s_axi_rresp       (rresp),
    .s_axi_rvalid      (rvalid),
    .s_axi_rready      (rready),
    .ev_cu             (ev_cu),
    .ev_hyp_done       (ev_hyp_done),
    .ev_hyp_stopped    (ev_hyp_stopped),
    .ev_res_beat       (ev_res_beat),
    .ev_res_valid      (ev_res_valid),
    .ev_busy           (ev_busy),
    .ev_job_error      (ev_job_error),
    .err_set           (err_set),
    .st_loading        (st_loading),
    .st_evaluating     (st_evaluating),
    .st_result_waiting (st_result_waiting)
  );

  int errors = 0;

  // Reference model of the core-domain state
  logic [31:0] model_cnt [7];
  logic [4:0]  model_err;
  logic [31:0] model_scratch;
  realtime     clear_time = -100.0;
  realtime     err_clear_time = -100.0;
  logic [4:0]  err_clear_mask = '0;
  int          event_percent = 30;
  bit          errors_directed = 1'b0;

  // A counter clear written at AXI edge A acts at the two core edges after A, and an error clear at the first alone
  function automatic bit in_clear_window(realtime written, realtime length);
    return ($realtime > written) && ($realtime <= written + length);
  endfunction

  always @(posedge clk) begin
    if (rst || in_clear_window(clear_time, 4.0)) begin
      for (int i = 0; i < 7; i++) begin
        model_cnt[i] <= '0;
      end
    end else begin
      model_cnt[0] <= model_cnt[0] + 32'(ev_cu);
      model_cnt[1] <= model_cnt[1] + 32'($countones(ev_hyp_done));
      model_cnt[2] <= model_cnt[2] + 32'($countones(ev_hyp_stopped));
      model_cnt[3] <= model_cnt[3] + 32'(ev_res_beat);
      model_cnt[4] <= model_cnt[4] + 32'(ev_busy);
      model_cnt[5] <= model_cnt[5] + 32'(ev_job_error);
      model_cnt[6] <= model_cnt[6] + 32'(ev_res_valid && !ev_res_beat);
    end
    if (rst) begin
      model_err <= '0;
    end else if (in_clear_window(err_clear_time, 2.0)) begin
      model_err <= (model_err & ~err_clear_mask) | err_set;
    end else begin
      model_err <= model_err | err_set;
    end
  end

  // Random core events, changed just after each core edge
  always @(posedge clk) begin
    #0.1;
    ev_cu             = ($urandom_range(0, 99) < event_percent);
    ev_hyp_done       = LANES'($urandom) & {LANES{$urandom_range(0, 99) < event_percent}};
    ev_hyp_stopped    = LANES'($urandom) & {LANES{$urandom_range(0, 99) < event_percent}};
    // Offer a new result beat only after the last one was taken, and take it when ready is high
    if (!ev_res_valid || ev_res_beat) begin
      ev_res_valid    = ($urandom_range(0, 99) < event_percent);
    end
    ev_res_beat       = ev_res_valid && ($urandom_range(0, 99) < 50);
    ev_busy           = ($urandom_range(0, 99) < 50);
    ev_job_error      = ($urandom_range(0, 99) < event_percent);
    if (!errors_directed) begin
      err_set         = ($urandom_range(0, 99) < event_percent / 3) ? 5'($urandom) : 5'b0;
    end
    st_loading        = $urandom_range(0, 1);
    st_evaluating     = $urandom_range(0, 1);
    st_result_waiting = $urandom_range(0, 1);
  end

  // Expected value of a read accepted at this AXI edge
  function automatic logic [33:0] expected_read(logic [11:0] addr);
    logic [31:0] value;
    logic [1:0]  resp;
    resp = 2'b00;
    case (addr)
      12'h000: value = 32'h47504D04;
      12'h004: value = 32'(LANES);
      12'h008: value = '0;
      12'h00C: value = {27'h0, ~rst & (|model_err), rst, rst ? 3'b000 : {st_result_waiting, st_evaluating, st_loading}};
      12'h010: value = rst ? '0 : {27'h0, model_err};
      12'h014: value = model_scratch;
      12'h020: value = rst ? '0 : model_cnt[0];
      12'h024: value = rst ? '0 : model_cnt[1];
      12'h028: value = rst ? '0 : model_cnt[2];
      12'h02C: value = rst ? '0 : model_cnt[3];
      12'h030: value = rst ? '0 : model_cnt[4];
      12'h034: value = rst ? '0 : model_cnt[5];
      12'h038: value = rst ? '0 : model_cnt[6];
      default: begin
        value = '0;
        resp  = 2'b10;
      end
    endcase
    return {resp, value};
  endfunction

  function automatic bit listed(logic [11:0] addr);
    return (addr inside {12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
                         12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038});
  endfunction

  // Protocol monitor and scoreboard on the AXI clock
  logic [33:0] read_expect [$];
  logic [1:0]  write_expect [$];
  bit          read_taken_last = 1'b0;
  bit          write_taken_last = 1'b0;
  int          reads_checked = 0;
  int          writes_checked = 0;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;
  bit          aw_seen = 1'b0;
  bit          w_seen = 1'b0;
  logic [11:0] aw_seen_addr;
  logic [31:0] w_seen_data;
  realtime     read_edge;
  realtime     write_edge;

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      if (awready || wready || bvalid || arready || rvalid) begin
        $error("AXI ready or valid high during the AXI reset");
        errors++;
      end
      read_expect.delete();
      write_expect.delete();
      aw_seen          = 1'b0;
      w_seen           = 1'b0;
      read_taken_last  = 1'b0;
      write_taken_last = 1'b0;
      model_scratch   <= '0;
    end else begin
      if ((arready && rvalid) || (awready && bvalid) || (wready && bvalid)) begin
        $error("request taken while its response waits");
        errors++;
      end
      if (write_taken_last && !bvalid) begin
        $error("write response not in the cycle after the write");
        errors++;
      end
      if (read_taken_last && !rvalid) begin
        $error("read response not in the cycle after the read");
        errors++;
      end
      if (rvalid && rready) begin
        logic [33:0] expect_value;
        if (read_expect.size() == 0) begin
          $error("read response without a read");
          errors++;
        end else begin
          expect_value = read_expect.pop_front();
          if ({rresp, rdata} !== expect_value) begin
            $error("read data %h resp %0d, expected %h resp %0d", rdata, rresp, expect_value[31:0], expect_value[33:32]);
            errors++;
          end
          reads_checked++;
        end
        last_rdata = rdata;
        last_rresp = rresp;
      end
      if (bvalid && bready) begin
        if (write_expect.size() == 0) begin
          $error("write response without a write");
          errors++;
        end else if (bresp !== write_expect.pop_front()) begin
          $error("write response %0d", bresp);
          errors++;
        end
        writes_checked++;
      end
      read_taken_last  = arvalid && arready;
      write_taken_last = 1'b0;
      if (arvalid && arready) begin
        read_expect.push_back(expected_read(araddr));
        read_edge = $realtime;
      end
      if (awvalid && awready) begin
        if (aw_seen) begin
          $error("second address taken before its data");
          errors++;
        end
        aw_seen = 1'b1;
        aw_seen_addr = awaddr;
      end
      if (wvalid && wready) begin
        if (w_seen) begin
          $error("second data beat taken before its address");
          errors++;
        end
        w_seen = 1'b1;
        w_seen_data = wdata;
      end

      // The write takes effect at the edge that completes its address and data
      if (aw_seen && w_seen) begin
        aw_seen          = 1'b0;
        w_seen           = 1'b0;
        write_taken_last = 1'b1;
        write_edge       = $realtime;
        write_expect.push_back(listed(aw_seen_addr) ? 2'b00 : 2'b10);
        if (aw_seen_addr == 12'h014) begin
          model_scratch <= w_seen_data;
        end
        if (aw_seen_addr == 12'h008 && w_seen_data[0]) begin
          clear_time <= $realtime;
        end
        if (aw_seen_addr == 12'h010) begin
          err_clear_time <= $realtime;
          err_clear_mask <= w_seen_data[4:0];
        end
      end
    end
  end

  // Manager side, driven just after AXI edges. A positive delay offers the data after the address, a negative
  // one the address after the data.
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, int w_delay);
    bit aw_done;
    bit w_done;
    @(posedge axi_clk);
    #0.1;
    wstrb  = 4'($urandom);
    bready = 1'b0;
    if (w_delay >= 0) begin
      awaddr  = addr;
      awvalid = 1'b1;
    end
    if (w_delay <= 0) begin
      wdata  = data;
      wvalid = 1'b1;
    end
    aw_done = 1'b0;
    w_done  = 1'b0;
    for (int i = 0; !(aw_done && w_done); i++) begin
      @(posedge axi_clk);
      if (awvalid && awready) begin
        aw_done = 1'b1;
      end
      if (wvalid && wready) begin
        w_done = 1'b1;
      end
      if (bvalid) begin
        $error("write response before the address and data are both taken");
        errors++;
      end
      #0.1;
      if (aw_done) begin
        awvalid = 1'b0;
        awaddr  = 'x;
      end
      if (w_done) begin
        wvalid = 1'b0;
        wdata  = 'x;
      end
      if (i + 1 == (w_delay < 0 ? -w_delay : w_delay)) begin
        if (!aw_done && !awvalid) begin
          awaddr  = addr;
          awvalid = 1'b1;
        end
        if (!w_done && !wvalid) begin
          wdata  = data;
          wvalid = 1'b1;
        end
      end
    end
    bready = ($urandom_range(0, 1) == 1);
    while (!(bvalid && bready)) begin
      @(posedge axi_clk);
      #0.1;
      bready = 1'b1;
    end
    @(posedge axi_clk);
    #0.1;
    bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] addr);
    @(posedge axi_clk);
    #0.1;
    araddr  = addr;
    arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!arready);
    #0.1;
    arvalid = 1'b0;
    araddr  = 'x;
    repeat ($urandom_range(0, 2)) begin
      @(posedge axi_clk);
      #0.1;
    end
    rready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!rvalid);
    #0.1;
    rready = 1'b0;
  endtask

  // A read and a write offered together are accepted at the same AXI edge
  task automatic read_during_write(logic [11:0] addr, logic [31:0] data);
    read_at_write(addr, data, addr);
  endtask

  task automatic read_at_write(logic [11:0] addr, logic [31:0] data, logic [11:0] read_addr);
    @(posedge axi_clk);
    #0.1;
    awaddr  = addr;
    wdata   = data;
    araddr  = read_addr;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    arvalid = 1'b1;
    bready  = 1'b1;
    rready  = 1'b1;
    @(posedge axi_clk);
    if (!(awready && wready && arready)) begin
      $error("write and read not taken at the first edge");
      errors++;
    end
    #0.1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    repeat (3) @(posedge axi_clk);
    #0.1;
    rready = 1'b0;
    bready = 1'b0;
    if (read_edge != write_edge) begin
      $error("write at %0t and read at %0t", write_edge, read_edge);
      errors++;
    end
  endtask

  // Set error bits at the second core edge from now
  task automatic pulse_errors(logic [4:0] bits);
    @(posedge clk);
    #0.1;
    err_set = bits;
    @(posedge clk);
    #0.1;
    err_set = 5'b0;
  endtask

  task automatic expect_status(logic [4:0] expected, logic [4:0] mask, string where);
    axi_read(12'h00C);
    if ((last_rdata[4:0] & mask) !== (expected & mask)) begin
      $error("%s: STATUS reads %05b, expected %05b under mask %05b", where, last_rdata[4:0], expected, mask);
      errors++;
    end
  endtask

  task automatic expect_err_status(logic [4:0] expected, string where);
    axi_read(12'h010);
    if (last_rdata !== 32'(expected)) begin
      $error("%s: ERR_STATUS reads %h, expected %h", where, last_rdata, expected);
      errors++;
    end
  endtask

  // Write ERR_STATUS at AXI edge W, set new errors at core edge W + offset (offset -1 to 3), read STATUS or
  // ERR_STATUS at the next AXI edge W + 2, and read both later
  task automatic clear_meets_error(logic [4:0] prime, logic [4:0] mask, logic [4:0] bits, int offset,
                                   logic [11:0] next_addr, logic [4:0] next_bits, logic [4:0] late_bits);
    string where;
    string next_name;
    next_name = (next_addr == 12'h00C) ? "STATUS" : "ERR_STATUS";
    where = $sformatf("clear %05b of %05b, new error %05b at core edge W%s%0d, %s read at W+2", mask, prime, bits,
                      (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, next_name);
    pulse_errors(prime);
    @(posedge axi_clk);
    #0.1;
    awaddr  = 12'h010;
    wdata   = 32'(mask);
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    fork
      begin
        @(posedge axi_clk);
        if (!(awready && wready)) begin
          $error("%s: write not taken at the first edge", where);
          errors++;
        end
        #0.1;
        awvalid = 1'b0;
        wvalid  = 1'b0;
        araddr  = next_addr;
        arvalid = 1'b1;
        rready  = 1'b1;
        @(posedge axi_clk);
        if (!arready) begin
          $error("%s: read not taken at the AXI edge after the write", where);
          errors++;
        end
        #0.1;
        arvalid = 1'b0;
        @(posedge axi_clk);
        #0.1;
        rready = 1'b0;
        bready = 1'b0;
      end
      begin
        if (offset >= 0) begin
          repeat (offset + 1) @(posedge clk);
          #0.1;
        end
        err_set = bits;
        @(posedge clk);
        #0.1;
        err_set = 5'b0;
      end
    join
    if (next_addr == 12'h00C && last_rdata[4] !== |next_bits) begin
      $error("%s: STATUS bit 4 reads %b at the next AXI edge, expected %b", where, last_rdata[4], |next_bits);
      errors++;
    end
    if (next_addr == 12'h010 && last_rdata !== 32'(next_bits)) begin
      $error("%s: ERR_STATUS reads %h at the next AXI edge, expected %h", where, last_rdata, next_bits);
      errors++;
    end
    expect_status({|late_bits, 4'b0}, 5'h10, {where, ", later"});
    expect_err_status(late_bits, {where, ", later"});
    axi_write(12'h010, 32'h1F, 0);
  endtask

  task automatic errors_pending();
    logic [11:0] next_addrs [2] = '{12'h00C, 12'h010};
    errors_directed = 1'b1;
    err_set = 5'b0;
    axi_write(12'h010, 32'h1F, 0);
    expect_status(5'h00, 5'h10, "no error pending");

    // Each error bit alone
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      pulse_errors(5'(1 << bit_index));
      expect_status(5'h10, 5'h10, $sformatf("error bit %0d alone", bit_index));
      expect_err_status(5'(1 << bit_index), $sformatf("error bit %0d alone", bit_index));
      axi_write(12'h010, 32'(1 << bit_index), 0);
      expect_status(5'h00, 5'h10, $sformatf("error bit %0d cleared", bit_index));
    end

    // A read of STATUS with the write that clears the last set bit returns bit 4 set
    pulse_errors(5'b01000);
    read_at_write(12'h010, 32'h08, 12'h00C);
    if (last_rdata[4] !== 1'b1) begin
      $error("STATUS read with the clear of the last set bit gives bit 4 %b, expected 1", last_rdata[4]);
      errors++;
    end
    expect_status(5'h00, 5'h10, "after the clear of the last set bit");

    // Clears meeting new errors of the same bit, of another bit with a mask of bit 0, and with a mask of all bits.
    // An error of a cleared bit up to W is cleared at W + 1, and one from W + 1 on stays set.
    for (int offset = -1; offset <= 3; offset++) begin
      foreach (next_addrs[k]) begin
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
          clear_meets_error(5'(1 << bit_index), 5'(1 << bit_index), 5'(1 << bit_index), offset, next_addrs[k],
                            (offset == 1) ? 5'(1 << bit_index) : 5'b0, (offset >= 1) ? 5'(1 << bit_index) : 5'b0);
        end
        clear_meets_error(5'b00001, 5'h1F, 5'b00001, offset, next_addrs[k], (offset == 1) ? 5'b00001 : 5'b0,
                          (offset >= 1) ? 5'b00001 : 5'b0);
        clear_meets_error(5'b00001, 5'h01, 5'b00010, offset, next_addrs[k], (offset <= 1) ? 5'b00010 : 5'b0,
                          5'b00010);
        clear_meets_error(5'b00001, 5'h1F, 5'b00010, offset, next_addrs[k], (offset == 1) ? 5'b00010 : 5'b0,
                          (offset >= 1) ? 5'b00010 : 5'b0);
      end
    end

    // A core reset that ends between the two core edges of a clear's AXI cycle: the clear acts in the reset and is
    // lost, and an error at the second edge stays set
    pulse_errors(5'b00100);
    @(posedge axi_clk);
    #0.1;
    rst     = 1'b1;
    awaddr  = 12'h010;
    wdata   = 32'h1F;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    @(posedge axi_clk);
    if (!(awready && wready)) begin
      $error("ERR_STATUS write not taken in the core reset");
      errors++;
    end
    #0.1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    @(posedge clk);
    #0.1;
    rst     = 1'b0;
    err_set = 5'b00010;
    @(posedge clk);
    #0.1;
    err_set = 5'b0;
    bready  = 1'b0;
    expect_err_status(5'b00010, "error at the second core edge of a clear that the core reset ended in");
    expect_status(5'h10, 5'h18, "error at the second core edge of a clear that the core reset ended in");
    axi_write(12'h010, 32'h1F, 0);

    // An AXI reset right after a clear is accepted: the clear still acts at the first core edge, and the errors of
    // that edge stay set
    pulse_errors(5'b01000);
    @(posedge axi_clk);
    #0.1;
    awaddr  = 12'h010;
    wdata   = 32'h08;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    @(posedge axi_clk);
    if (!(awready && wready)) begin
      $error("ERR_STATUS write not taken before the AXI reset");
      errors++;
    end
    #0.1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    axi_rst = 1'b1;
    err_set = 5'b01001;
    @(posedge clk);
    #0.1;
    err_set = 5'b0;
    repeat (3) @(posedge axi_clk);
    #0.1;
    axi_rst = 1'b0;
    expect_err_status(5'b01001, "errors at the first core edge of a clear with an AXI reset");
    axi_write(12'h010, 32'h1F, 0);

    // A core reset hides pending errors from its first cycle, before it clears them
    pulse_errors(5'b00100);
    @(posedge axi_clk);
    @(posedge clk);
    #0.1;
    rst     = 1'b1;
    araddr  = 12'h00C;
    arvalid = 1'b1;
    rready  = 1'b1;
    @(posedge axi_clk);
    if (!arready) begin
      $error("STATUS read not taken in the first cycle of the core reset");
      errors++;
    end
    #0.1;
    arvalid = 1'b0;
    @(posedge axi_clk);
    #0.1;
    rready = 1'b0;
    if (last_rdata[4:3] !== 2'b01) begin
      $error("STATUS bits 4:3 read %b in the first cycle of the core reset, expected 01", last_rdata[4:3]);
      errors++;
    end
    expect_status(5'h08, 5'h18, "core reset with an error pending");
    expect_err_status(5'b0, "core reset with an error pending");
    pulse_errors(5'b00010);
    @(posedge axi_clk);
    #0.1;
    rst = 1'b0;
    araddr  = 12'h00C;
    arvalid = 1'b1;
    rready  = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!arready);
    #0.1;
    arvalid = 1'b0;
    @(posedge axi_clk);
    #0.1;
    rready = 1'b0;
    if (last_rdata[4:3] !== 2'b00) begin
      $error("first STATUS read after the core reset gives bits 4:3 %b, expected 00", last_rdata[4:3]);
      errors++;
    end
    expect_status(5'h00, 5'h18, "after the core reset");
    pulse_errors(5'b10000);
    expect_status(5'h10, 5'h18, "new error after the core reset");

    // An AXI reset leaves pending errors alone
    @(posedge axi_clk);
    #0.1;
    axi_rst = 1'b1;
    repeat (3) @(posedge axi_clk);
    #0.1;
    axi_rst = 1'b0;
    expect_status(5'h10, 5'h18, "first read after the AXI reset");
    axi_write(12'h010, 32'h1F, 0);
    expect_status(5'h00, 5'h10, "after the last clear");
    errors_directed = 1'b0;
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #0.1;
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst = 1'b0;
  endtask

  initial begin
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b0;
    awaddr  = '0;
    araddr  = '0;
    wdata   = '0;
    wstrb   = '0;
    repeat (4) @(posedge axi_clk);
    #0.1;
    rst     = 1'b0;
    axi_rst = 1'b0;

    // Identification and scratch
    $display("[tb_gpm_regs] fixed registers, scratch and unlisted addresses");
    axi_read(12'h000);
    axi_read(12'h004);
    axi_write(12'h014, 32'hDEAD_BEEF, 0);
    axi_read(12'h014);
    axi_write(12'h014, 32'h1234_5678, 2);
    axi_read(12'h014);
    axi_write(12'h014, 32'h0BAD_F00D, -3);
    axi_read(12'h014);
    axi_write(12'h014, 32'h1234_5678, 1);
    axi_read(12'h014);
    axi_write(12'h000, 32'hFFFF_FFFF, 0);
    axi_read(12'h000);
    axi_write(12'h008, 32'h0000_0000, 1);
    axi_read(12'h008);
    axi_read(12'h018);
    axi_read(12'h01C);
    axi_read(12'h03C);
    axi_read(12'hFFC);
    axi_read(12'h016);
    axi_write(12'h018, 32'h5555_5555, 0);
    axi_write(12'h016, 32'h5555_5555, 0);
    axi_read(12'h014);
    axi_write(12'h038, 32'hFFFF_FFFF, 0);
    axi_read(12'h038);

    // Counters, status and error bits under random events
    $display("[tb_gpm_regs] counters and status");
    for (int i = 0; i < 200; i++) begin
      axi_read(12'(12'h020 + 4 * $urandom_range(0, 6)));
      if (i % 10 == 0) begin
        axi_read(12'h00C);
        axi_read(12'h010);
      end
    end

    // Clears against events in the same cycles
    $display("[tb_gpm_regs] counter clear and error clear");
    event_percent = 90;
    for (int i = 0; i < 30; i++) begin
      axi_write(12'h008, 32'h1, int'($urandom_range(0, 4)) - 2);
      axi_read(12'(12'h020 + 4 * $urandom_range(0, 6)));
      axi_write(12'h010, 32'(5'($urandom)), 0);
      axi_read(12'h010);
    end
    event_percent = 30;

    // Same-edge read and write
    $display("[tb_gpm_regs] read and write accepted at one edge");
    read_during_write(12'h014, 32'hCAFE_0001);
    read_during_write(12'h014, 32'hCAFE_0002);
    if (last_rdata !== 32'hCAFE_0001) begin
      $error("same-edge read returned %h, expected the value before the write", last_rdata);
      errors++;
    end
    read_during_write(12'h010, 32'h1F);
    read_during_write(12'h008, 32'h1);

    // STATUS bit 4 against directed errors
    $display("[tb_gpm_regs] errors pending");
    errors_pending();

    // Core reset alone: status shows it, counters read zero, the AXI port keeps working
    $display("[tb_gpm_regs] core reset alone");
    fork
      core_reset(12);
      begin
        axi_read(12'h00C);
        if (last_rdata[3] !== 1'b1) begin
          $error("STATUS does not show the core reset");
          errors++;
        end
        axi_read(12'h024);
        axi_read(12'h014);
      end
    join
    axi_read(12'h024);
    axi_read(12'h038);
    axi_read(12'h00C);

    // A read in the first cycle of a core reset, before the counters have cleared
    for (int i = 0; i < 8; i++) begin
      repeat (30) @(posedge clk);
      @(posedge axi_clk);
      @(posedge clk);
      #0.1;
      rst     = 1'b1;
      araddr  = (i == 7) ? 12'h010 : 12'(12'h020 + 4 * i);
      arvalid = 1'b1;
      rready  = 1'b1;
      @(posedge axi_clk);
      if (!arready) begin
        $error("read not taken in the first cycle of the core reset");
        errors++;
      end
      #0.1;
      arvalid = 1'b0;
      repeat (2) @(posedge axi_clk);
      #0.1;
      rready = 1'b0;
      if (last_rdata !== 32'h0) begin
        $error("core-domain register reads %h in the first cycle of its reset", last_rdata);
        errors++;
      end
      rst = 1'b0;
    end

    // AXI reset alone, right after a clear is accepted: the clear still acts
    $display("[tb_gpm_regs] AXI reset after an accepted clear");
    event_percent = 100;
    repeat (20) @(posedge clk);
    fork
      axi_write(12'h008, 32'h1, 0);
      begin
        do begin
          @(posedge axi_clk);
        end while (!(awvalid && awready));
        #0.1;
        axi_rst = 1'b1;
      end
    join_any
    disable fork;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    repeat (3) @(posedge axi_clk);
    #0.1;
    axi_rst = 1'b0;
    event_percent = 30;
    axi_read(12'h014);
    axi_read(12'h020);
    axi_read(12'h030);

    // AXI reset with a read response waiting
    $display("[tb_gpm_regs] AXI reset with a response waiting");
    @(posedge axi_clk);
    #0.1;
    araddr  = 12'h000;
    arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!arready);
    #0.1;
    arvalid = 1'b0;
    axi_rst = 1'b1;
    #0.1;
    if (rvalid || arready || awready || bvalid) begin
      $error("AXI outputs not low in the reset cycle");
      errors++;
    end
    repeat (3) @(posedge axi_clk);
    #0.1;
    axi_rst = 1'b0;
    axi_read(12'h000);
    axi_read(12'h02C);
    axi_read(12'h038);

    repeat (4) @(posedge axi_clk);
    $display("[tb_gpm_regs] %0d reads and %0d writes checked", reads_checked, writes_checked);
    if (reads_checked < 300) begin
      $error("too few reads checked");
      errors++;
    end
    if (errors == 0) begin
      $display("[tb_gpm_regs] PASS");
    end else begin
      $display("[tb_gpm_regs] FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
