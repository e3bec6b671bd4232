package nbr_tb_axi_pkg;
  import nbr_model_pkg::*;
  import nbr_tb_pkg::*;

  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  class axi_request;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    logic [1:0] response = 2'bxx;
    logic [31:0] read_data = 'x;
    bit lost;
    bit done;
    real earliest_ns = -1.0;             // a read starts so that its address is taken no earlier
    real taken_ns = -1.0;
    real response_ns = -1.0;
    real closed_ns = -1.0;
  endclass

  // AXI4-Lite master, one write and one read in flight; the module calls ctl_edge
  // at every rising edge of clk_ctl and drives the outputs from its fields.
  class axi_master;
    logic [15:0] awaddr;
    logic awvalid;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    logic wvalid;
    logic bready;
    logic [15:0] araddr;
    logic arvalid;
    logic rready;

    axi_request writes [$];
    axi_request reads [$];
    axi_request write_now;
    axi_request read_now;
    int write_phase;          // 0 idle, 1 address and data, 2 response
    int read_phase;
    bit address_done;
    bit data_done;
    int write_delay;
    int read_delay;
    int write_waited;
    int read_waited;
    int reset_edges;
    int edges_after_reset = 1000;
    int edges_since_assertion = 1000;
    bit write_ready_reported;
    bit read_ready_reported;
    int response_delay_max = 2;
    int wait_limit = 4000;
    bit trace;
    real edge_ns = -1.0;
    real period_ns = 1.428;

    function new();
      awaddr = '0;
      awvalid = 1'b0;
      wdata = '0;
      wstrb = '0;
      wvalid = 1'b0;
      bready = 1'b0;
      araddr = '0;
      arvalid = 1'b0;
      rready = 1'b0;
    endfunction

    function void finish(axi_request request, bit lost);
      request.lost = lost;
      request.done = 1'b1;
      request.closed_ns = $realtime;
    endfunction

    function void drop_all();
      if (write_now != null)
        finish(write_now, 1'b1);
      if (read_now != null)
        finish(read_now, 1'b1);
      write_now = null;
      read_now = null;
      write_phase = 0;
      read_phase = 0;
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b0;
      arvalid = 1'b0;
      rready = 1'b0;
    endfunction

    function void ctl_edge(logic rst_n, logic awready, logic wready, logic [1:0] bresp, logic bvalid,
                           logic arready, logic [31:0] rdata, logic [1:0] rresp, logic rvalid);
      bit in_reset;
      bit read_start;
      if (edge_ns > 0.0)
        period_ns = $realtime - edge_ns;
      edge_ns = $realtime;
      if (!rst_n) begin
        if (reset_edges == 0)
          edges_since_assertion = 0;
        reset_edges++;
        edges_after_reset = 0;
      end else begin
        reset_edges = 0;
        if (edges_after_reset < 1000)
          edges_after_reset++;
      end

      if (trace)
        note($sformatf("axi rst %b aw %b/%b w %b/%b b %b/%b ar %b/%b r %b/%b phases %0d %0d", rst_n, awvalid, awready,
                       wvalid, wready, bvalid, bready, arvalid, arready, rvalid, rready, write_phase, read_phase));

      // Handshake checks
      if (edges_since_assertion < 1000)
        edges_since_assertion++;
      in_reset = edges_since_assertion >= 4 && (!rst_n || edges_after_reset <= 8);
      if (checks_on) begin
        if (in_reset && (awready || wready || arready))
          fail("AXI ready high while the registers are in reset");
        if (in_reset && (bvalid || rvalid))
          fail("AXI response during the register reset");
        if (bvalid && write_phase != 2)
          fail("AXI write response with no write");
        if (rvalid && read_phase != 2)
          fail("AXI read response with no read");
        if (write_phase == 2 && (awready || wready) && !(bvalid && bready) && !write_ready_reported) begin
          fail($sformatf("awready or wready high before the response to the write of %04h was accepted",
                         write_now.address));
          write_ready_reported = 1'b1;
        end
        if (read_phase == 2 && arready && !(rvalid && rready) && !read_ready_reported) begin
          fail($sformatf("arready high before the data of the read of %04h was accepted", read_now.address));
          read_ready_reported = 1'b1;
        end
      end

      // A reset loses the transactions in flight.
      if (!rst_n) begin
        drop_all();
        return;
      end

      // WRITE CHANNELS
      if (write_phase == 1) begin
        if (awvalid && awready)
          address_done = 1'b1;
        if (wvalid && wready)
          data_done = 1'b1;
        awvalid = !address_done && (write_now.order != DATA_FIRST || data_done);
        wvalid = !data_done && (write_now.order != ADDRESS_FIRST || address_done);
        if (address_done && data_done) begin
          if (checks_on && edges_after_reset <= 8)
            fail($sformatf("AXI write to %04h taken %0d cycles after rst_ctl_n rose, with the registers in reset",
                           write_now.address, edges_after_reset));
          write_ready_reported = 1'b0;
          write_now.taken_ns = $realtime;
          write_phase = 2;
          write_delay = int'($urandom_range(response_delay_max));
          bready = write_delay == 0;
          write_waited = 0;
        end else if (++write_waited > wait_limit) begin
          fail($sformatf("AXI write to %04h not taken", write_now.address));
          finish(write_now, 1'b1);
          write_now = null;
          write_phase = 0;
          awvalid = 1'b0;
          wvalid = 1'b0;
        end
      end else if (write_phase == 2) begin
        if (bvalid && write_now.response_ns < 0.0)
          write_now.response_ns = $realtime;
        if (bvalid && bready) begin
          write_now.response = bresp;
          finish(write_now, 1'b0);
          write_now = null;
          write_phase = 0;
          bready = 1'b0;
        end else begin
          if (bvalid && write_delay > 0)
            write_delay--;
          bready = write_delay == 0;
          if (++write_waited > wait_limit) begin
            fail($sformatf("AXI write to %04h got no response", write_now.address));
            finish(write_now, 1'b1);
            write_now = null;
            write_phase = 0;
            bready = 1'b0;
          end
        end
      end
      if (write_phase == 0 && writes.size() > 0) begin
        write_now = writes.pop_front();
        awaddr = write_now.address;
        wdata = write_now.data;
        wstrb = write_now.strobe;
        address_done = 1'b0;
        data_done = 1'b0;
        awvalid = write_now.order != DATA_FIRST;
        wvalid = write_now.order != ADDRESS_FIRST;
        write_phase = 1;
        write_waited = 0;
      end

      // READ CHANNELS
      if (read_phase == 1) begin
        if (arvalid && arready) begin
          if (checks_on && edges_after_reset <= 8)
            fail($sformatf("AXI read of %04h taken %0d cycles after rst_ctl_n rose, with the registers in reset",
                           read_now.address, edges_after_reset));
          read_ready_reported = 1'b0;
          read_now.taken_ns = $realtime;
          arvalid = 1'b0;
          read_phase = 2;
          read_delay = int'($urandom_range(response_delay_max));
          rready = read_delay == 0;
          read_waited = 0;
        end else if (++read_waited > wait_limit) begin
          fail($sformatf("AXI read of %04h not taken", read_now.address));
          finish(read_now, 1'b1);
          read_now = null;
          read_phase = 0;
          arvalid = 1'b0;
        end
      end else if (read_phase == 2) begin
        if (rvalid && read_now.response_ns < 0.0)
          read_now.response_ns = $realtime;
        if (rvalid && rready) begin
          read_now.response = rresp;
          read_now.read_data = rdata;
          finish(read_now, 1'b0);
          read_now = null;
          read_phase = 0;
          rready = 1'b0;
        end else begin
          if (rvalid && read_delay > 0)
            read_delay--;
          rready = read_delay == 0;
          if (++read_waited > wait_limit) begin
            fail($sformatf("AXI read of %04h got no data", read_now.address));
            finish(read_now, 1'b1);
            read_now = null;
            read_phase = 0;
            rready = 1'b0;
          end
        end
      end
      read_start = read_phase == 0 && reads.size() > 0;
      if (read_start)
        read_start = $realtime + period_ns > reads[0].earliest_ns - 0.001;
      if (read_start) begin
        read_now = reads.pop_front();
        araddr = read_now.address;
        arvalid = 1'b1;
        read_phase = 1;
        read_waited = 0;
      end
    endfunction

    // REQUESTS FROM THE TEST
    function axi_request post_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                    int order = TOGETHER);
      axi_request request;
      request = new();
      request.write = 1'b1;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.order = order;
      writes.push_back(request);
      return request;
    endfunction

    function axi_request post_read(logic [15:0] address);
      axi_request request;
      request = new();
      request.address = address;
      reads.push_back(request);
      return request;
    endfunction

    task wait_done(axi_request request);
      while (!request.done)
        #(0.5);
    endtask

    task write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response,
               output bit lost, input int order = TOGETHER);
      axi_request request;
      request = post_write(address, data, strobe, order);
      wait_done(request);
      response = request.response;
      lost = request.lost;
    endtask

    task read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response, output bit lost);
      axi_request request;
      request = post_read(address);
      wait_done(request);
      data = request.read_data;
      response = request.response;
      lost = request.lost;
    endtask
  endclass

  axi_master axi;

endpackage
