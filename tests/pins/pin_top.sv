// Pin placement test design with the router's top-level ports, clocks and I/O registers.
module pin_top (
  input  logic        osc_clk,
  input  logic        reset_n,

  input  logic [4:0]  eng_clk,
  input  logic [19:0] eng_data,

  output logic [2:0]  evl_clk,
  output logic [11:0] evl_data,

  input  logic [2:0]  credit_clk,
  input  logic [11:0] credit_data,

  output logic [4:0]  pause,

  output logic        sram_clk,
  output logic [18:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  output logic        sram_oe_n,
  output logic        sram_adv,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  output logic        alert
);

  // CLOCKS AND RESETS
  logic       core_clk;
  logic       tx_eclk;
  logic       tx_clk;
  logic       sram_core_clk;
  logic       sram_rd_clk;
  logic [4:0] eng_arst;
  logic [4:0] eng_core_rst;
  logic       tx_arst;
  logic       sram_arst;
  logic       sram_core_rst;
  logic [2:0] credit_arst;
  logic [2:0] credit_core_rst;
  logic       host_arst;
  logic       core_rst;
  logic [11:0] domain_reset_req;
  logic [4:0]  rejoin_req;

  clock_reset clocks (
    .osc_clk          (osc_clk),
    .reset_n          (reset_n),
    .core_clk         (core_clk),
    .tx_eclk          (tx_eclk),
    .tx_clk           (tx_clk),
    .sram_clk         (sram_core_clk),
    .sram_rd_clk      (sram_rd_clk),
    .domain_reset_req (domain_reset_req),
    .rejoin_req       (rejoin_req),
    .eng_arst         (eng_arst),
    .eng_core_rst     (eng_core_rst),
    .tx_arst          (tx_arst),
    .sram_arst        (sram_arst),
    .sram_core_rst    (sram_core_rst),
    .credit_arst      (credit_arst),
    .credit_core_rst  (credit_core_rst),
    .host_arst        (host_arst),
    .core_rst         (core_rst)
  );

  // ENGINE LINKS
  logic [4:0] eng_toggle;

  for (genvar k = 0; k < 5; k++) begin : g_engine
    logic [3:0] rise;
    logic [3:0] fall;
    logic [7:0] word;
    logic [2:0] sync;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      IDDRX1F capture (
        .D    (eng_data[4*k+lane]),
        .SCLK (eng_clk[k]),
        .RST  (eng_arst[k]),
        .Q0   (rise[lane]),
        .Q1   (fall[lane])
      );
    end

    always_ff @(posedge eng_clk[k] or posedge eng_arst[k]) begin
      if (eng_arst[k])
        word <= '0;
      else
        word <= {word[6:0], ^{rise, fall}};
    end

    always_ff @(posedge core_clk) begin
      if (eng_core_rst[k])
        sync <= '0;
      else
        sync <= {sync[1:0], ^word};
    end

    assign eng_toggle[k] = sync[2];
    assign rejoin_req[k] = sync[2] & sync[1] & core_rst;
  end

  // EVENT LINKS
  logic [15:0] tx_count;

  always_ff @(posedge tx_clk or posedge tx_arst) begin
    if (tx_arst)
      tx_count <= '0;
    else
      tx_count <= tx_count + 1'b1;
  end

  for (genvar k = 0; k < 3; k++) begin : g_event
    ODDRX2F forward (
      .SCLK (tx_clk),
      .ECLK (tx_eclk),
      .RST  (tx_arst),
      .D0   (1'b0),
      .D1   (1'b1),
      .D2   (1'b0),
      .D3   (1'b1),
      .Q    (evl_clk[k])
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      ODDRX2F serialize (
        .SCLK (tx_clk),
        .ECLK (tx_eclk),
        .RST  (tx_arst),
        .D0   (tx_count[(4*k+lane) % 16]),
        .D1   (tx_count[(4*k+lane+1) % 16]),
        .D2   (tx_count[(4*k+lane+2) % 16]),
        .D3   (tx_count[(4*k+lane+3) % 16]),
        .Q    (evl_data[4*k+lane])
      );
    end
  end

  // CREDIT CHANNELS
  logic [2:0] credit_toggle;

  for (genvar k = 0; k < 3; k++) begin : g_credit
    logic [3:0] rise;
    logic [3:0] fall;
    logic       parity;
    logic [2:0] sync;

    for (genvar line = 0; line < 4; line++) begin : g_line
      IDDRX1F capture (
        .D    (credit_data[4*k+line]),
        .SCLK (credit_clk[k]),
        .RST  (credit_arst[k]),
        .Q0   (rise[line]),
        .Q1   (fall[line])
      );
    end

    always_ff @(posedge credit_clk[k] or posedge credit_arst[k]) begin
      if (credit_arst[k])
        parity <= 1'b0;
      else
        parity <= parity ^ (^{rise, fall});
    end

    always_ff @(posedge core_clk) begin
      if (credit_core_rst[k])
        sync <= '0;
      else
        sync <= {sync[1:0], parity};
    end

    assign credit_toggle[k] = sync[2];
  end

  // HOST PORT
  logic [7:0] host_shift;
  logic [3:0] host_out;
  logic       host_drive;
  logic [2:0] host_sync;

  always_ff @(posedge qspi_sck or posedge host_arst) begin
    if (host_arst) begin
      host_shift <= '0;
      host_drive <= 1'b0;
    end else if (qspi_cs_n) begin
      host_drive <= 1'b0;
    end else begin
      host_shift <= {host_shift[3:0], qspi_io};
      host_drive <= host_shift[7];
    end
  end

  always_ff @(negedge qspi_sck)
    host_out <= host_shift[7:4];

  assign qspi_io = host_drive ? host_out : 4'bz;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      host_sync <= '0;
    else
      host_sync <= {host_sync[1:0], host_shift[0]};
  end

  assign domain_reset_req = {12{host_sync[2] & host_sync[1]}} & {host_shift[3:0], host_shift};

  // CORE STATUS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pause <= '1;
      alert <= 1'b0;
    end else begin
      pause <= eng_toggle;
      alert <= ^credit_toggle;
    end
  end

  // SRAM
  logic [18:0] sram_address;
  logic [35:0] sram_write;
  logic [35:0] sram_read;
  logic        sram_writing;
  logic [35:0] sram_sum;

  ODDRX1F sram_forward (
    .SCLK (sram_core_clk),
    .RST  (sram_arst),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sram_clk)
  );

  always_ff @(posedge sram_core_clk or posedge sram_arst) begin
    if (sram_arst) begin
      sram_address <= '0;
      sram_write   <= '0;
      sram_writing <= 1'b0;
      sram_addr    <= '0;
      sram_we_n    <= 1'b1;
      sram_ce_n    <= 1'b1;
      sram_oe_n    <= 1'b1;
      sram_adv     <= 1'b0;
    end else begin
      sram_address <= sram_address + 1'b1;
      sram_write   <= sram_write ^ sram_sum;
      sram_writing <= sram_address[3];
      sram_addr    <= sram_address;
      sram_we_n    <= !sram_address[3];
      sram_ce_n    <= 1'b0;
      sram_oe_n    <= sram_address[3];
      sram_adv     <= sram_address[4];
    end
  end

  assign sram_dq = sram_writing ? sram_write : 36'bz;

  always_ff @(posedge sram_rd_clk)
    sram_read <= sram_dq;

  always_ff @(posedge sram_core_clk)
    sram_sum <= sram_read ^ {36{sram_core_rst}};

endmodule
