module spi_slave (
  input  logic        clk_spi,
  input  logic        rst_spi_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        request,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [25:0] request_data,
  input  logic [31:0] read_value
);

  logic        transfer_rst_n;
  logic [5:0]  bit_count;
  logic [7:0]  command;
  logic [25:0] data_shift;
  logic        request_toggle;
  logic        acknowledge_spi;
  logic [31:0] transmit_shift;
  logic        request_core;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic [31:0] read_data;

  // spi_cs_n high clears the transfer state, except in test mode
  assign transfer_rst_n = rst_spi_n & (test_mode | ~spi_cs_n);

  // bit counter and transmit shift register
  always_ff @(posedge clk_spi or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= 6'd0;
      transmit_shift <= 32'd0;
    end else begin
      if (bit_count != 6'd48) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd15) begin
        if (!command[7] && acknowledge_spi == request_toggle) begin
          transmit_shift <= read_data;
        end
      end else if (bit_count >= 6'd16 && bit_count != 6'd48) begin
        transmit_shift <= {transmit_shift[30:0], 1'b0};
      end
    end
  end

  assign spi_miso = transmit_shift[31];

  // held request, cleared only by rst_n; the gates open during the reset
  // too, which simulation from a random start may show with no edge
  logic data_shifting;
  logic clk_data;

  assign data_shifting = ~spi_cs_n & (bit_count >= 6'd8) & (bit_count < 6'd40) & command[7];

  clock_gate u_data_gate (
    .clk(clk_spi),
    .enable(data_shifting | ~rst_spi_n),
    .test_enable(scan_en),
    .gated_clk(clk_data)
  );

  always_ff @(posedge clk_data or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      data_shift <= 26'd0;
    end else begin
      data_shift <= {data_shift[24:0], spi_mosi};
    end
  end

  always_ff @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      command <= 8'd0;
      request_toggle <= 1'b0;
    end else if (!spi_cs_n) begin
      if (bit_count < 6'd8) begin
        command <= {command[6:0], spi_mosi};
      end
      if (bit_count == 6'd7 && !command[6]) begin
        request_toggle <= ~request_toggle;
      end
      if (bit_count == 6'd39 && command[7]) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(clk_spi),
    .rst_n(rst_spi_n),
    .d(acknowledge_toggle),
    .q(acknowledge_spi)
  );

  // core side
  sync_2ff u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(request_toggle),
    .q(request_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_core;
      if (request) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  logic clk_read;

  clock_gate u_read_gate (
    .clk(clk_core),
    .enable(request | ~rst_core_n),
    .test_enable(scan_en),
    .gated_clk(clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= read_value;
    end
  end

  assign request = request_core ^ request_seen;
  assign request_write = command[7];
  assign request_address = command[6:0];
  assign request_data = data_shift;

endmodule
