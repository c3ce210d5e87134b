// Crossbar of the four stations and the UR engine onto the eight scoreboard banks.
module dpc_bank_xbar
  import dpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // scoreboard writes from request stage A
  input  logic [3:0]            write_req,
  input  logic [3:0][3:0]       write_dst,
  input  logic [3:0]            write_np,
  input  logic [3:0][5:0]       write_entry,
  input  logic [3:0][63:0]      write_data,
  output logic [3:0]            write_grant,

  // allocations at the freelists
  output logic [15:0]           alloc,
  output logic [15:0]           alloc_np,

  // reads from release stage A, station k reads banks 2k and 2k+1
  input  logic [3:0]            read_req,
  input  logic [3:0]            read_bank_odd,
  input  logic [3:0][6:0]       read_addr,
  output logic [3:0]            read_grant,

  // reads from the UR engine
  input  logic                  ur_req,
  input  logic [2:0]            ur_bank,
  input  logic [6:0]            ur_addr,
  output logic                  ur_grant,

  // bank ports
  output logic [7:0]            bank_wen,
  output logic [7:0][6:0]       bank_waddr,
  output logic [7:0][63:0]      bank_wdata,
  output logic [7:0]            bank_ren,
  output logic [7:0][6:0]       bank_raddr
);

  // WRITE ARBITRATION
  logic [7:0][1:0] last_writer;
  logic [7:0][3:0] bank_write_grant;

  for (genvar b = 0; b < 8; b++) begin : g_write
    logic [3:0] asking;
    logic [2:0] pick;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        asking[k] = write_req[k] & (write_dst[k][3:1] == 3'(b));
      end
    end

    assign pick = round_robin4(asking, last_writer[b] + 2'd1);
    assign bank_write_grant[b] = pick[2] ? (4'd1 << pick[1:0]) : 4'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        last_writer[b] <= 2'd3;
      end else if (pick[2]) begin
        last_writer[b] <= pick[1:0];
      end
    end

    always_comb begin
      bank_wen[b] = pick[2];
      bank_waddr[b] = {write_dst[pick[1:0]][0], write_entry[pick[1:0]]};
      bank_wdata[b] = write_data[pick[1:0]];
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ((bank_write_grant[b] & (bank_write_grant[b] - 4'd1)) == 4'd0)
          else $error("bank %0d write grant not one-hot", b);
      end
    end
  end

  always_comb begin
    write_grant = '0;
    alloc = '0;
    alloc_np = '0;
    for (int b = 0; b < 8; b++) begin
      write_grant = write_grant | bank_write_grant[b];
    end
    for (int k = 0; k < 4; k++) begin
      if (write_grant[k]) begin
        alloc[write_dst[k]] = 1'b1;
        alloc_np[write_dst[k]] = write_np[k];
      end
    end
  end

  // READ ARBITRATION
  // On contention the requester that lost last time wins.
  logic [7:0] ur_had_port;
  logic [7:0] release_wins;
  logic [7:0] ur_wins;

  for (genvar b = 0; b < 8; b++) begin : g_read
    logic release_asks;
    logic ur_asks;

    assign release_asks = read_req[b/2] & (read_bank_odd[b/2] == b[0]);
    assign ur_asks = ur_req & (ur_bank == 3'(b));
    assign release_wins[b] = release_asks & (~ur_asks | ur_had_port[b]);
    assign ur_wins[b] = ur_asks & ~release_wins[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        ur_had_port[b] <= 1'b0;
      end else if (release_asks && ur_asks) begin
        ur_had_port[b] <= ur_wins[b];
      end
    end

    assign bank_ren[b] = release_asks | ur_asks;
    assign bank_raddr[b] = release_wins[b] ? read_addr[b/2] : ur_addr;

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(release_wins[b] && ur_wins[b]))
          else $error("bank %0d read port granted twice", b);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_grant[k] = release_wins[2*k] | release_wins[2*k+1];
    end
  end

  assign ur_grant = |ur_wins;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((write_grant & ~write_req) == 0)
        else $error("write grant without a request");
    end
  end

endmodule
