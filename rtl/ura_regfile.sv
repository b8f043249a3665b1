// APB register file on pclk and its crossings to clk_core
// Register accesses complete after one wait state, with read data, ready and error from
// registers. Each flow enable reaches the core through a synchronizer. The core view of it
// rises only while no flush runs and falls at once, and the core copy of SAID and AES is
// loaded on that rise behind a clock gate per flow. The core takes its copies of the gap and
// hold settings only while every flow is idle. Counter reads and interrupt causes cross by
// four-phase request and acknowledge handshakes.
module ura_regfile
  import ura_pkg::*;
(
  // APB on pclk
  input  logic                         pclk,
  input  logic                         prst_n,
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [11:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,
  output logic                         irq,

  // core clock
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // flow configuration, core view
  output logic [FLOWS-1:0]             flow_enable,
  output logic [FLOWS-1:0][13:0]       flow_said,
  output logic [FLOWS-1:0]             flow_aes,
  input  logic [FLOWS-1:0]             flow_flush_busy,

  // static settings, pclk registers read by the core
  output logic [6:0]                   cfg_gap_timeout,
  output logic [15:0]                  cfg_gap_tick,
  output logic [6:0]                   cfg_hold_limit,

  // interrupt causes from the core: gap, drop, error, abort
  input  logic [IRQ_CAUSES-1:0]        irq_event,

  // counter read handshake with ura_counters
  output logic                         counter_request,
  output logic [$clog2(COUNTERS)-1:0]  counter_index,
  input  logic                         counter_acknowledge,
  input  logic [31:0]                  counter_data
);

  localparam int INDEX_W = $clog2(COUNTERS);
  localparam logic [31:0] IDENTIFIER = 32'h5552_4104;

  // pclk registers
  logic [FLOWS-1:0][13:0]      cfg_said;
  logic [FLOWS-1:0]            cfg_aes;
  logic [FLOWS-1:0]            cfg_enable;
  logic [6:0]                  gap_timeout;
  logic [15:0]                 gap_tick;
  logic [6:0]                  hold_limit;
  logic [IRQ_CAUSES-1:0]       irq_status;
  logic [IRQ_CAUSES-1:0]       irq_enable;
  logic [1:0]                  apb_settle;
  logic                        apb_settled;

  // crossings
  logic [FLOWS-1:0]            enable_sync;
  logic [FLOWS-1:0]            enable_last;
  logic [FLOWS-1:0]            core_busy;
  logic [FLOWS-1:0]            busy_sync;
  logic [FLOWS-1:0]            copy_load;
  logic                        settings_load;
  logic                        counter_ack_sync;
  logic                        apb_alive;
  logic [IRQ_CAUSES-1:0]       irq_pending;
  logic [IRQ_CAUSES-1:0]       irq_request;
  logic [IRQ_CAUSES-1:0]       irq_request_sync;
  logic [IRQ_CAUSES-1:0]       irq_ack;
  logic [IRQ_CAUSES-1:0]       irq_ack_sync;
  logic [IRQ_CAUSES-1:0]       irq_launch;
  logic [IRQ_CAUSES-1:0]       irq_set;

  // pclk side

  // APB request registers
  // Address, direction and write data are stable from the setup phase on, so we decode from
  // copies taken each cycle. The decode then has a whole cycle and not the half left by the
  // port budget. Only psel and penable are used straight from the ports.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] address_q;
  logic [31:0] wdata_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_q;

  always_ff @(posedge pclk) begin
    address_q <= apb_paddr;
    write_q <= apb_pwrite;
    wdata_q <= apb_pwdata;
  end

  // address decode
  logic [1:0]            region;
  logic [7:0]            word;
  logic [FLOW_W-1:0]     flow_index;
  logic [INDEX_W-1:0]    counter_select;
  logic                  sel_id;
  logic                  sel_gap_timeout;
  logic                  sel_gap_tick;
  logic                  sel_hold_limit;
  logic                  sel_irq_status;
  logic                  sel_irq_enable;
  logic                  sel_flow;
  logic                  sel_counter;
  logic                  mapped;

  assign region = address_q[11:10];
  assign word = address_q[9:2];
  assign flow_index = address_q[FLOW_W+1:2];
  assign counter_select = address_q[INDEX_W+1:2];

  assign sel_id = (region == 2'd0) && (word == 8'd0);
  assign sel_gap_timeout = (region == 2'd0) && (word == 8'd1);
  assign sel_gap_tick = (region == 2'd0) && (word == 8'd2);
  assign sel_hold_limit = (region == 2'd0) && (word == 8'd3);
  assign sel_irq_status = (region == 2'd0) && (word == 8'd4);
  assign sel_irq_enable = (region == 2'd0) && (word == 8'd5);
  assign sel_flow = (region == 2'd1) && (word < 8'(FLOWS));
  assign sel_counter = (region == 2'd2) && (word < 8'(COUNTERS));

  assign mapped = sel_id | sel_gap_timeout | sel_gap_tick | sel_hold_limit | sel_irq_status
                | sel_irq_enable | sel_flow | sel_counter;

  // access and error
  logic [FLOWS-1:0] flow_busy;
  logic             flow_change;
  logic             slave_error;
  logic             access;
  logic             counter_read;
  logic             register_access;
  logic             write_ok;
  logic             counter_start;
  logic             counter_done;

  assign flow_busy = cfg_enable | busy_sync | {FLOWS{~apb_settled}};

  assign flow_change = sel_flow && ((wdata_q[13:0] != cfg_said[flow_index]) || (wdata_q[16] != cfg_aes[flow_index]));

  assign slave_error = ~mapped
                     | (write_q & (sel_id | sel_counter))
                     | (write_q & flow_change & flow_busy[flow_index]);

  assign access = apb_psel & apb_penable & ~apb_pready;
  assign counter_read = sel_counter & ~write_q;
  assign register_access = access & ~counter_read;
  assign write_ok = register_access & write_q & ~slave_error;

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (sel_id) begin
      read_value = IDENTIFIER;
    end
    if (sel_gap_timeout) begin
      read_value[6:0] = gap_timeout;
    end
    if (sel_gap_tick) begin
      read_value[15:0] = gap_tick;
    end
    if (sel_hold_limit) begin
      read_value[6:0] = hold_limit;
    end
    if (sel_irq_status) begin
      read_value[IRQ_CAUSES-1:0] = irq_status;
    end
    if (sel_irq_enable) begin
      read_value[IRQ_CAUSES-1:0] = irq_enable;
    end
    if (sel_flow) begin
      read_value[31] = cfg_enable[flow_index];
      read_value[30] = flow_busy[flow_index];
      read_value[16] = cfg_aes[flow_index];
      read_value[13:0] = cfg_said[flow_index];
    end
  end

  // APB response
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (register_access) begin
      apb_pready <= 1'b1;
      apb_pslverr <= slave_error;
      apb_prdata <= (write_q | slave_error) ? 32'd0 : read_value;
    end else if (counter_done) begin
      apb_pready <= 1'b1;
      apb_prdata <= counter_data;
    end
  end

  // flow configuration
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      cfg_said <= '0;
      cfg_aes <= '0;
      cfg_enable <= '0;
    end else if (write_ok & sel_flow) begin
      cfg_said[flow_index] <= wdata_q[13:0];
      cfg_aes[flow_index] <= wdata_q[16];
      cfg_enable[flow_index] <= wdata_q[31];
    end
  end

  // gap and hold settings
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      gap_timeout <= 7'd16;
      gap_tick <= 16'h0400;
      hold_limit <= 7'(HOLD_LIMIT_DEFAULT);
    end else begin
      if (write_ok & sel_gap_timeout) begin
        gap_timeout <= wdata_q[6:0];
      end
      if (write_ok & sel_gap_tick) begin
        gap_tick <= wdata_q[15:0];
      end
      if (write_ok & sel_hold_limit) begin
        hold_limit <= wdata_q[6:0];
      end
    end
  end

  // interrupt status and output
  // We load irq from the next status and enable, so that it changes in the same cycle as the
  // bits it reports and still leaves the block from a flop.
  logic [IRQ_CAUSES-1:0] irq_clear;
  logic [IRQ_CAUSES-1:0] irq_status_next;
  logic [IRQ_CAUSES-1:0] irq_enable_next;

  assign irq_clear = (write_ok & sel_irq_status) ? wdata_q[IRQ_CAUSES-1:0] : '0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (write_ok & sel_irq_enable) ? wdata_q[IRQ_CAUSES-1:0] : irq_enable;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Synchronizers on pclk show their reset value for two edges after presetn is released.
  // BUSY reads set until the busy synchronizers hold real samples, because a flush started by
  // the reset may still be running.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_settle <= 2'b00;
    end else begin
      apb_settle <= {apb_settle[0], 1'b1};
    end
  end

  assign apb_settled = apb_settle[1];

  // counter read, pclk side
  ura_sync u_counter_ack_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (counter_acknowledge),
    .sync_out (counter_ack_sync)
  );

  assign counter_start = access & counter_read & ~counter_request & ~counter_ack_sync;
  assign counter_done = counter_request & counter_ack_sync;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      counter_request <= 1'b0;
      counter_index <= '0;
    end else if (counter_start) begin
      counter_request <= 1'b1;
      counter_index <= counter_select;
    end else if (counter_done) begin
      counter_request <= 1'b0;
    end
  end

  // interrupt handshake, pclk side
  ura_sync #(.WIDTH(IRQ_CAUSES)) u_irq_request_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (irq_request),
    .sync_out (irq_request_sync)
  );

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      irq_ack <= '0;
    end else begin
      irq_ack <= irq_request_sync;
    end
  end

  assign irq_set = irq_request_sync & ~irq_ack;

  // busy status back from the core
  ura_sync #(.WIDTH(FLOWS)) u_busy_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (core_busy),
    .sync_out (busy_sync)
  );

  // clk_core side

  // flow enables
  ura_sync #(.WIDTH(FLOWS)) u_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cfg_enable),
    .sync_out (enable_sync)
  );

  assign copy_load = enable_sync & ~flow_enable & ~flow_flush_busy;

  // The busy status rises with the synchronized enable, a cycle ahead of the view, to shorten
  // the round trip that BUSY covers after a quick enable and disable. It holds over the cycle
  // after the view falls, because the flush busy of the tracker answers that fall one cycle
  // later and pclk must never sample a gap between them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_enable <= '0;
      enable_last <= '0;
      core_busy <= '0;
    end else begin
      flow_enable <= enable_sync & (flow_enable | ~flow_flush_busy);
      enable_last <= flow_enable;
      core_busy <= enable_sync | flow_enable | enable_last | flow_flush_busy;
    end
  end

  // core copies of the gap and hold settings
  // They load only while the synchronized enables, the core's view, the cycle after it falls
  // and the flushes show every flow idle. A reset of pclk alone clears the settings
  // asynchronously, but the flows it disables stay busy until their flushes end, so the
  // core never acts on a value that changes under it. The tracker applies the clamps.
  assign settings_load = ~|(enable_sync | flow_enable | enable_last | flow_flush_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gap_timeout <= 7'd16;
      cfg_gap_tick <= 16'h0400;
      cfg_hold_limit <= 7'(HOLD_LIMIT_DEFAULT);
    end else if (settings_load) begin
      cfg_gap_timeout <= gap_timeout;
      cfg_gap_tick <= gap_tick;
      cfg_hold_limit <= hold_limit;
    end
  end

  // core copies of SAID and AES
  // The pclk row is stable when the load comes, because a write that changes it is refused
  // while ENABLE is set, and the load follows ENABLE through the synchronizer.
  for (genvar f = 0; f < FLOWS; f++) begin : g_copy
    logic        copy_clk;
    logic [13:0] said_copy;
    logic        aes_copy;

    ura_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_load[f]),
      .scan_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        said_copy <= '0;
        aes_copy <= 1'b0;
      end else begin
        said_copy <= cfg_said[f];
        aes_copy <= cfg_aes[f];
      end
    end

    assign flow_said[f] = said_copy;
    assign flow_aes[f] = aes_copy;
  end

  // interrupt handshake, core side
  // While the APB side is in reset or settling, a request is withdrawn and a cause launched
  // in that time is lost. Events from before a presetn are therefore never reported after it.
  // The same gate holds launches for two cycles after a core reset, until the acknowledge
  // synchronizer shows a real sample.
  ura_sync u_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_settled),
    .sync_out (apb_alive)
  );

  ura_sync #(.WIDTH(IRQ_CAUSES)) u_irq_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (irq_ack),
    .sync_out (irq_ack_sync)
  );

  assign irq_launch = (irq_pending | irq_event) & ~irq_request & ~irq_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pending <= '0;
      irq_request <= '0;
    end else begin
      irq_pending <= (irq_pending | irq_event) & ~irq_launch;
      irq_request <= {IRQ_CAUSES{apb_alive}} & (irq_launch | (irq_request & ~irq_ack_sync));
    end
  end

endmodule
