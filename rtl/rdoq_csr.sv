// Register port

module rdoq_csr #(
  parameter int LANES = 4
) (
  // register clock domain
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // compute clock domain
  input  logic        clk,
  input  logic        reset,
  input  logic [5:0]  status_empty,
  input  logic [5:0]  status_running,
  input  logic [3:0]  status_busy,
  input  logic [6:0]  status_jobs,
  input  logic        event_abort,
  input  logic        event_bad,
  input  logic        event_drop,
  input  logic        event_sel,
  input  logic        event_overrun,
  input  logic        event_wait,
  input  logic        event_job
);

  localparam logic [31:0] ID_VALUE = 32'h5244_0000 + 32'(256 * LANES) + 32'd1;

  localparam logic [7:0] ADDRESS_ID       = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH  = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS   = 8'h10;
  localparam logic [7:0] ADDRESS_ERRORS   = 8'h11;
  localparam logic [7:0] ADDRESS_LAST     = 8'h18;

  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_WAIT = 2'd1;
  localparam logic [1:0] PORT_ACK  = 2'd2;

  // register clock side
  logic [1:0]  port_state;
  logic [31:0] scratch;
  logic        cross_request;
  logic        cross_write;
  logic [3:0]  cross_address;
  logic [4:0]  cross_wdata;
  logic        cross_ack_sync;
  logic        compute_address;

  // compute clock side
  logic        cross_request_sync;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        access;
  logic        access_write;
  logic [4:0]  errors;
  logic [15:0] counter [7];
  logic [6:0]  counter_event;
  logic [4:0]  error_event;
  logic [31:0] read_value;

  assign compute_address = (csr_addr >= ADDRESS_STATUS) && (csr_addr <= ADDRESS_LAST);

  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .data_in  (cross_ack),
    .data_out (cross_ack_sync)
  );

  // answer or forward a request
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      port_state    <= PORT_IDLE;
      csr_ack       <= 1'b0;
      csr_rdata     <= 32'd0;
      scratch       <= 32'd0;
      cross_request <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (csr_req && compute_address) begin
            // Wait until the compute side has dropped its last acknowledge.
            if (!cross_ack_sync) begin
              cross_request <= 1'b1;
              port_state    <= PORT_WAIT;
            end
          end else if (csr_req) begin
            csr_ack    <= 1'b1;
            port_state <= PORT_ACK;
            if (csr_addr == ADDRESS_ID) begin
              csr_rdata <= ID_VALUE;
            end else if (csr_addr == ADDRESS_SCRATCH) begin
              csr_rdata <= csr_write ? csr_wdata : scratch;
              if (csr_write) begin
                scratch <= csr_wdata;
              end
            end else begin
              csr_rdata <= 32'd0;
            end
          end
        end
        PORT_WAIT: begin
          if (cross_ack_sync) begin
            cross_request <= 1'b0;
            csr_ack       <= 1'b1;
            csr_rdata     <= cross_rdata;
            port_state    <= PORT_ACK;
          end
        end
        default: begin
          if (!csr_req) begin
            csr_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // hold the request fields while the request crosses
  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE) begin
      cross_write   <= csr_write;
      cross_address <= csr_addr[3:0];
      cross_wdata   <= csr_wdata[4:0];
    end
  end

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (cross_request),
    .data_out (cross_request_sync)
  );

  // Serve the request once per handshake, and only out of reset.
  assign access       = cross_request_sync & ~cross_ack & ~reset;
  assign access_write = access & cross_write;

  always_comb begin
    case (cross_address)
      4'h0:    read_value = {9'd0, status_jobs, status_busy, status_running, status_empty};
      4'h1:    read_value = {27'd0, errors};
      4'h2:    read_value = {16'd0, counter[0]};
      4'h3:    read_value = {16'd0, counter[1]};
      4'h4:    read_value = {16'd0, counter[2]};
      4'h5:    read_value = {16'd0, counter[3]};
      4'h6:    read_value = {16'd0, counter[4]};
      4'h7:    read_value = {16'd0, counter[5]};
      4'h8:    read_value = {16'd0, counter[6]};
      default: read_value = 32'd0;
    endcase
  end

  // An acknowledge and its data stay until the request falls, through the
  // compute reset too, since reg_clk may already have the acknowledge in its
  // synchronizer: a read answered before rst_n fell completes with the value
  // it read. No request is served in reset, and the acknowledge falls only
  // once the request is low.
  always_ff @(posedge clk) begin
    if (access) begin
      cross_ack   <= 1'b1;
      cross_rdata <= read_value;
    end else if (!cross_request_sync) begin
      cross_ack <= 1'b0;
    end
  end

  // count events
  assign counter_event = {event_job, event_wait, event_overrun, event_sel, event_drop, event_bad, event_abort};
  assign error_event   = {event_overrun, event_sel, event_drop, event_bad, event_abort};

  // A clearing write in the cycle of an event leaves the event counted, so
  // the counter reads 1 and the sticky bit stays set.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      if (reset) begin
        counter[i] <= 16'd0;
      end else if (access_write && (cross_address == 4'(i + 2))) begin
        counter[i] <= {15'd0, counter_event[i]};
      end else if (counter_event[i] && (counter[i] != 16'hFFFF)) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= 5'd0;
    end else if (access_write && (cross_address == ADDRESS_ERRORS[3:0])) begin
      errors <= (errors & ~cross_wdata) | error_event;
    end else begin
      errors <= errors | error_event;
    end
  end

endmodule
