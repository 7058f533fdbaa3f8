// Coefficient and history bank

module fbc_bank
  import fbc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,

  // engine requests from the crossbar
  input  logic                          req_valid,
  input  logic                          req_write,
  input  logic [COEF_ADDR_WIDTH-1:0]    req_coef_addr,
  input  logic [HIST_ADDR_WIDTH-1:0]    req_hist_addr,
  input  logic [COEF_WORD_WIDTH-1:0]    req_wdata,
  output logic [RSP_WIDTH-1:0]          rsp_data,

  // history writes from the filterbanks
  input  logic                          hist_valid,
  input  logic [HIST_ADDR_WIDTH-1:0]    hist_addr,
  input  logic [HIST_WORD_WIDTH-1:0]    hist_data
);

  localparam int COEF_WORDS = 2 ** COEF_ADDR_WIDTH;

  logic                          request_valid;
  logic                          request_write;
  logic [COEF_ADDR_WIDTH-1:0]    request_coef_addr;
  logic [HIST_ADDR_WIDTH-1:0]    request_hist_addr;
  logic [COEF_WORD_WIDTH-1:0]    request_wdata;

  logic                          history_valid;
  logic [HIST_ADDR_WIDTH-1:0]    history_addr;
  logic [HIST_WORD_WIDTH-1:0]    history_data;

  logic [HIST_ADDR_WIDTH-1:0]    clear_addr;
  logic                          clear_coef;

  logic                          coef_enable;
  logic                          coef_write;
  logic [COEF_ADDR_WIDTH-1:0]    coef_addr;
  logic [COEF_WORD_WIDTH-1:0]    coef_wdata;
  logic [COEF_WORD_WIDTH-1:0]    coef_rdata;

  logic                          hist_write_enable;
  logic [HIST_ADDR_WIDTH-1:0]    hist_write_addr;
  logic [HIST_WORD_WIDTH-1:0]    hist_write_data;
  logic                          hist_read_enable;
  logic [HIST_WORD_WIDTH-1:0]    hist_rdata;

  // bank input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_valid <= req_valid & ~clear;
      request_write <= req_write;
    end
  end

  always_ff @(posedge clk) begin
    request_coef_addr <= req_coef_addr;
    request_hist_addr <= req_hist_addr;
    request_wdata <= req_wdata;
  end

  // history write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= hist_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    history_addr <= hist_addr;
    history_data <= hist_data;
  end

  // clear address counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= '0;
    end else if (clear) begin
      clear_addr <= clear_addr + 1'b1;
    end
  end

  assign clear_coef = clear & (clear_addr < HIST_ADDR_WIDTH'(COEF_WORDS));

  // coefficient memory port
  assign coef_enable = clear_coef | (request_valid & ~clear);
  assign coef_write = clear | request_write;
  assign coef_addr = clear ? clear_addr[COEF_ADDR_WIDTH-1:0] : request_coef_addr;
  assign coef_wdata = clear ? '0 : request_wdata;

  fbc_sram_sp64x64 u_coef_memory (
    .clk   (clk),
    .enable(coef_enable),
    .write (coef_write),
    .addr  (coef_addr),
    .wdata (coef_wdata),
    .wmask ({COEF_WORD_WIDTH{1'b1}}),
    .rdata (coef_rdata)
  );

  // history memory ports
  assign hist_write_enable = clear | history_valid;
  assign hist_write_addr = clear ? clear_addr : history_addr;
  assign hist_write_data = clear ? '0 : history_data;
  assign hist_read_enable = request_valid & ~request_write & ~clear;

  fbc_sram_tp256x32 u_history_memory (
    .clk         (clk),
    .write_enable(hist_write_enable),
    .write_addr  (hist_write_addr),
    .write_data  (hist_write_data),
    .read_enable (hist_read_enable),
    .read_addr   (request_hist_addr),
    .read_data   (hist_rdata)
  );

  assign rsp_data = {coef_rdata, hist_rdata};

endmodule
