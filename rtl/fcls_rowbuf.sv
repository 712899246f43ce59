// One row buffer bank: 256x32 SRAM with its sweep and clear
//
// The lookup drives reads and writes directly. After reset the bank writes all 256 words
// invalid before anything else. In every cycle the lookup leaves the bank alone, the sweep
// reads one word and clears it later if its crossing is 8192 or more behind the current
// count. When the sweep has waited 64 cycles for the bank it raises claim for one cycle,
// and the lookup keeps off the bank in that cycle.
module fcls_rowbuf
  import fcls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [EXT_W-1:0] crossing,
  input  logic rd_en,
  input  logic wr_en,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] read_word,
  output logic claim,
  output logic clearing,
  input  bist_port_t bist,
  output logic [31:0] bist_dout
);

  localparam logic [1:0] SWEEP_READ = 2'd0;
  localparam logic [1:0] SWEEP_WAIT = 2'd1;
  localparam logic [1:0] SWEEP_CHECK = 2'd2;
  localparam logic [1:0] SWEEP_WRITE = 2'd3;

  logic [7:0] clear_addr;
  logic awake;
  logic clear_write;
  logic [1:0] sweep_state;
  logic [7:0] sweep_addr;
  logic sweep_cancel;
  logic [5:0] starve_count;
  logic sweep_wants;
  logic sweep_go;
  logic lookup_access;
  logic lookup_write_here;
  logic [EXT_W-1:0] word_age;
  logic word_stale;

  logic sram_men;
  logic sram_wen;
  logic sram_ren;
  logic [7:0] sram_addr;
  logic [31:0] sram_din;
  logic [31:0] sram_dout;

  // access selection
  assign lookup_access = rd_en | wr_en;
  assign lookup_write_here = wr_en & (addr == sweep_addr);
  assign sweep_wants = (sweep_state == SWEEP_READ) | (sweep_state == SWEEP_WRITE);
  assign sweep_go = ~clearing & sweep_wants & ~lookup_access;

  // The clear starts one cycle after reset so that the memory enable stays low while the
  // datapath is held in reset, which is when the BIST controller owns the macro.
  assign clear_write = clearing & awake;

  always_comb begin
    sram_men = clear_write | lookup_access | sweep_go;
    sram_wen = clear_write | wr_en | (sweep_go & (sweep_state == SWEEP_WRITE));
    sram_ren = ~clearing & (rd_en | (sweep_go & (sweep_state == SWEEP_READ)));
    sram_addr = sweep_addr;
    sram_din = '0;
    if (clearing) begin
      sram_addr = clear_addr;
    end else if (lookup_access) begin
      sram_addr = addr;
      sram_din = wdata;
    end
  end

  fcls_sram_256x32 u_sram (
    .clk(clk),
    .men(sram_men),
    .wen(sram_wen),
    .ren(sram_ren),
    .addr(sram_addr),
    .din(sram_din),
    .dout(sram_dout),
    .bist(bist)
  );

  assign bist_dout = sram_dout;

  // capture at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= sram_dout;
    end
  end

  // clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clear_write) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // sweep
  assign word_age = crossing - read_word[21:8];
  assign word_stale = read_word[31] & word_age[EXT_W-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_READ;
      sweep_addr <= '0;
      sweep_cancel <= 1'b0;
    end else if (!clearing) begin
      case (sweep_state)
        SWEEP_READ: begin
          if (sweep_go) begin
            sweep_state <= SWEEP_WAIT;
            sweep_cancel <= 1'b0;
          end
        end
        SWEEP_WAIT: begin
          sweep_state <= SWEEP_CHECK;
          if (lookup_write_here) begin
            sweep_cancel <= 1'b1;
          end
        end
        SWEEP_CHECK: begin
          if (word_stale & ~sweep_cancel & ~lookup_write_here) begin
            sweep_state <= SWEEP_WRITE;
          end else begin
            sweep_state <= SWEEP_READ;
            sweep_addr <= sweep_addr + 8'd1;
          end
        end
        default: begin
          // a lookup write to the same word carries a fresh hit, so the clear is dropped
          if (sweep_go | lookup_write_here) begin
            sweep_state <= SWEEP_READ;
            sweep_addr <= sweep_addr + 8'd1;
          end
        end
      endcase
    end
  end

  // starvation claim
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starve_count <= '0;
      claim <= 1'b0;
    end else begin
      claim <= 1'b0;
      if (clearing | ~sweep_wants | sweep_go) begin
        starve_count <= '0;
      end else if (starve_count == 6'd63) begin
        starve_count <= '0;
        claim <= 1'b1;
      end else begin
        starve_count <= starve_count + 6'd1;
      end
    end
  end

endmodule
