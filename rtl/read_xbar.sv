// Read crossbar: bank read arbitration between the framers, read data registers and return routing.
module read_xbar (
  input  logic             clk,
  input  logic             rst_n,

  // DATA READ REQUESTS
  input  logic [1:0]       rd_req,
  input  logic [1:0][1:0]  rd_bank,
  input  logic [1:0][8:0]  rd_row,
  output logic [1:0]       rd_grant,
  output logic [1:0]       rd_valid,
  output logic [1:0][31:0] rd_data,

  // DESCRIPTOR READ REQUESTS
  input  logic [1:0]       tbl_req,
  input  logic [1:0][7:0]  tbl_addr,
  output logic [1:0]       tbl_valid,
  output logic [1:0][31:0] tbl_data,
  input  logic [1:0]       adr_req,
  input  logic [1:0][7:0]  adr_addr,
  output logic [1:0]       adr_grant,
  output logic [1:0]       adr_valid,
  output logic [1:0][31:0] adr_data,

  // DATA BANK READ PORTS
  output logic [3:0]       bank_rd_en,
  output logic [3:0][8:0]  bank_rd_addr,
  input  logic [3:0][31:0] bank_rd_data,

  // DESCRIPTOR BANK READ PORTS
  output logic [1:0]       desc_rd_en,
  output logic [1:0][7:0]  desc_rd_addr,
  input  logic [1:0][31:0] desc_rd_data
);

  // ------------------------------------------------------------------
  // DATA BANK ARBITRATION
  // ------------------------------------------------------------------

  logic       parity;
  logic       prefer;  // framer 1 wins a conflict in this cycle
  logic [1:0] lost;
  logic       conflict;
  logic [3:0] pick0;
  logic [3:0] pick1;

  // A framer that lost last cycle wins, otherwise the parity of the cycle count picks the framer.
  // The winner of a conflict is registered as prefer, so that the grant waits only for the requests.
  assign conflict = rd_req[0] && rd_req[1] && (rd_bank[0] == rd_bank[1]);
  assign rd_grant[0] = rd_req[0] && !(conflict && prefer);
  assign rd_grant[1] = rd_req[1] && !(conflict && !prefer);
  assign lost = rd_req & ~rd_grant;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pick0[b] = rd_grant[0] && (rd_bank[0] == 2'(b));
      pick1[b] = rd_grant[1] && (rd_bank[1] == 2'(b));
    end
  end

  // ------------------------------------------------------------------
  // DATA BANK PIPELINE
  // ------------------------------------------------------------------

  logic [3:0]       bank_owner;
  logic [3:0]       sram_valid;
  logic [3:0]       sram_owner;
  logic [3:0]       data_valid;
  logic [3:0]       data_owner;
  logic [3:0][31:0] data_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      prefer <= 1'b0;
      bank_rd_en <= '0;
      bank_rd_addr <= '0;
      bank_owner <= '0;
      sram_valid <= '0;
      sram_owner <= '0;
      data_valid <= '0;
      data_owner <= '0;
    end else begin
      parity <= !parity;
      prefer <= lost[1] || (!lost[0] && !parity);
      assert (!(lost[0] && lost[1]));
      for (int b = 0; b < 4; b++) begin
        bank_rd_en[b] <= pick0[b] || pick1[b];
        if (pick0[b] || pick1[b]) begin
          bank_rd_addr[b] <= pick1[b] ? rd_row[1] : rd_row[0];
          bank_owner[b] <= pick1[b];
        end
      end
      sram_valid <= bank_rd_en;
      sram_owner <= bank_owner;
      data_valid <= sram_valid;
      data_owner <= sram_owner;
    end
  end

  // Bank read data register at the bank's top edge
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (sram_valid[b]) begin
        data_word[b] <= bank_rd_data[b];
      end
    end
  end

  // Each framer has at most one word in flight per cycle, so an AND-OR selects its bank
  always_comb begin
    rd_valid = '0;
    rd_data = '0;
    for (int b = 0; b < 4; b++) begin
      for (int f = 0; f < 2; f++) begin
        if (data_valid[b] && (data_owner[b] == f[0])) begin
          rd_valid[f] = 1'b1;
          rd_data[f] = rd_data[f] | data_word[b];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // DESCRIPTOR BANK PORT 1
  // ------------------------------------------------------------------

  logic [1:0]       desc_table;
  logic [1:0]       desc_sram_valid;
  logic [1:0]       desc_sram_table;
  logic [1:0]       desc_valid;
  logic [1:0]       desc_valid_table;
  logic [1:0][31:0] desc_word;

  // Bank Dk serves the table of framer k first and the address words of the other framer after it
  assign adr_grant[1] = adr_req[1] && !tbl_req[0];
  assign adr_grant[0] = adr_req[0] && !tbl_req[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_rd_en <= '0;
      desc_rd_addr <= '0;
      desc_table <= '0;
      desc_sram_valid <= '0;
      desc_sram_table <= '0;
      desc_valid <= '0;
      desc_valid_table <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        desc_rd_en[k] <= tbl_req[k] || adr_req[1-k];
        if (tbl_req[k] || adr_req[1-k]) begin
          desc_rd_addr[k] <= tbl_req[k] ? tbl_addr[k] : adr_addr[1-k];
          desc_table[k] <= tbl_req[k];
        end
      end
      desc_sram_valid <= desc_rd_en;
      desc_sram_table <= desc_table;
      desc_valid <= desc_sram_valid;
      desc_valid_table <= desc_sram_table;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (desc_sram_valid[k]) begin
        desc_word[k] <= desc_rd_data[k];
      end
    end
  end

  assign tbl_valid[0] = desc_valid[0] && desc_valid_table[0];
  assign tbl_valid[1] = desc_valid[1] && desc_valid_table[1];
  assign tbl_data[0] = desc_word[0];
  assign tbl_data[1] = desc_word[1];
  assign adr_valid[1] = desc_valid[0] && !desc_valid_table[0];
  assign adr_valid[0] = desc_valid[1] && !desc_valid_table[1];
  assign adr_data[1] = desc_word[0];
  assign adr_data[0] = desc_word[1];

endmodule
