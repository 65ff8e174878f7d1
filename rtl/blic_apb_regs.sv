// APB register block on apb_pclk.
module blic_apb_regs (
  input  logic         apb_pclk,
  input  logic         apb_rst_n,
  input  logic         core_reset_apb_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // Address bits [1:0] and unlisted write fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [5:0]   ctrl_value,        // {LANE_ENABLE, CTX_KEEP, ENABLE}
  output logic [11:0]  stripe_rows_value,
  output logic         cfg_write,
  input  logic         cfg_pending,
  output logic         snapshot_request,
  input  logic         snapshot_busy,
  input  logic         snapshot_valid,
  input  logic [561:0] snapshot_apb
);

  localparam logic [9:0] ADDR_CTRL        = 10'h000;
  localparam logic [9:0] ADDR_STRIPE_ROWS = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_SNAPSHOT    = 10'h003;
  localparam logic [9:0] ADDR_ACTIVE_CTRL = 10'h004;
  localparam logic [9:0] ADDR_ACTIVE_ROWS = 10'h005;
  localparam logic [9:0] ADDR_FRAMES      = 10'h006;
  localparam logic [9:0] ADDR_LANES       = 10'h040;

  logic [9:0] word_addr;
  logic       write_access;
  logic       core_reset;
  logic       snapshot_addr;

  assign word_addr    = apb_paddr[11:2];
  assign write_access = apb_rst_n && apb_psel && apb_penable && apb_pwrite;
  assign core_reset   = !core_reset_apb_n;

  assign snapshot_addr = (word_addr == ADDR_ACTIVE_CTRL)
                      || (word_addr == ADDR_ACTIVE_ROWS)
                      || (word_addr == ADDR_FRAMES)
                      || (word_addr[9:4] == ADDR_LANES[9:4]);

  // CONTROL REGISTERS
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ctrl_value        <= 6'b111100;
      stripe_rows_value <= 12'd64;
    end else if (write_access) begin
      if (word_addr == ADDR_CTRL) begin
        ctrl_value <= {apb_pwdata[11:8], apb_pwdata[1:0]};
      end
      if (word_addr == ADDR_STRIPE_ROWS) begin
        stripe_rows_value <= apb_pwdata[11:0];
      end
    end
  end

  assign cfg_write = write_access && ((word_addr == ADDR_CTRL) || (word_addr == ADDR_STRIPE_ROWS));

  assign snapshot_request = write_access && (word_addr == ADDR_SNAPSHOT) && apb_pwdata[0] && !core_reset;

  // READ DATA
  logic [31:0] snapshot_word;
  logic [31:0] read_value;

  always_comb begin
    snapshot_word = '0;
    case (word_addr)
      ADDR_ACTIVE_CTRL: snapshot_word = {20'd0, snapshot_apb[561:558], 6'd0, snapshot_apb[557:556]};
      ADDR_ACTIVE_ROWS: snapshot_word = {20'd0, snapshot_apb[555:544]};
      ADDR_FRAMES:      snapshot_word = snapshot_apb[543:512];
      default: begin
        if (word_addr[9:4] == ADDR_LANES[9:4]) begin
          snapshot_word = snapshot_apb[32*word_addr[3:0] +: 32];
        end
      end
    endcase
  end

  always_comb begin
    read_value = '0;
    case (word_addr)
      ADDR_CTRL:        read_value = {20'd0, ctrl_value[5:2], 6'd0, ctrl_value[1:0]};
      ADDR_STRIPE_ROWS: read_value = {20'd0, stripe_rows_value};
      ADDR_STATUS:      read_value = {28'd0, snapshot_valid, core_reset, snapshot_busy, cfg_pending};
      default: begin
        if (snapshot_valid && !core_reset) begin
          read_value = snapshot_word;
        end
      end
    endcase
  end

  // Read data and error are registered from the setup phase on and shown
  // in the access phase, which keeps the 4.5 ns port budgets apart. They
  // keep loading while an access waits for the reset synchronizer and have
  // no reset of their own, so the first access after a reset completes
  // with the values of the cycle before pready rises.
  logic pending;

  assign pending    = apb_psel && !(apb_penable && apb_pready);
  assign apb_pready = apb_rst_n;

  always_ff @(posedge apb_pclk) begin
    apb_prdata  <= (pending && !apb_pwrite) ? read_value : 32'd0;
    apb_pslverr <= pending && core_reset
                && (apb_pwrite ? (word_addr == ADDR_SNAPSHOT) : snapshot_addr);
  end

endmodule
