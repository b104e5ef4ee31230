// Per-port answer queues onto the four L1 response channels.
module response_queue
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [1:0]              bank_valid,
  input  logic [1:0][1:0]         bank_port,
  input  response_t [1:0]         bank_rsp,
  input  logic                    vb_valid,
  input  logic [1:0]              vb_port,
  input  response_t               vb_rsp,
  input  logic                    mq_valid,
  input  logic [1:0]              mq_port,
  input  response_t               mq_rsp,
  output logic [3:0]              l1_rsp_valid,
  input  logic [3:0]              l1_rsp_ready,
  output logic [23:0]             l1_rsp_tag,
  output logic [143:0]            l1_rsp_ppn,
  output logic [15:0]             l1_rsp_perm,
  output logic [3:0]              l1_rsp_page_2m,
  output logic [3:0]              l1_rsp_fault,
  output logic [3:0]              pop,
  output logic [3:0][2:0]         occupancy
);

  localparam int SOURCES = 4;

  // SOURCES (in push order)
  logic [SOURCES-1:0]             source_valid;
  logic [SOURCES-1:0][1:0]        source_port;
  response_t [SOURCES-1:0]        source_rsp;

  assign source_valid = {mq_valid, vb_valid, bank_valid[1], bank_valid[0]};
  assign source_port  = {mq_port, vb_port, bank_port[1], bank_port[0]};
  assign source_rsp   = {mq_rsp, vb_rsp, bank_rsp[1], bank_rsp[0]};

  // QUEUES
  // Slot 0 is the head and drives the port, so a pop shifts the queue down by one.
  // Every slot's next value is first formed as if there were no pop, and l1_rsp_ready
  // (a late input) only selects between slot i and slot i+1 of that result.
  // The response credit in the front end guarantees room for every push.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    response_t [RSP_DEPTH-1:0] slot;
    response_t [RSP_DEPTH:0]   stay;              // next slots without a pop
    logic [2:0]                count;
    logic                      head_valid;
    logic [SOURCES-1:0]        push;
    logic [SOURCES-1:0][2:0]   position;
    logic [2:0]                stay_count;

    always_comb begin
      for (int source = 0; source < SOURCES; source++) begin
        push[source] = source_valid[source] & (source_port[source] == 2'(port));
      end
    end

    // Pushes of one cycle fill consecutive slots in source order
    always_comb begin
      logic [2:0] next_free;
      next_free = count;
      for (int source = 0; source < SOURCES; source++) begin
        position[source] = next_free;
        next_free        = next_free + 3'(push[source]);
      end
      stay_count = next_free;
    end

    for (genvar index = 0; index <= RSP_DEPTH; index++) begin : g_stay
      logic [SOURCES-1:0] write_select;
      response_t          written;

      always_comb begin
        written = '0;
        for (int source = 0; source < SOURCES; source++) begin
          write_select[source] = push[source] & (position[source] == 3'(index));
          if (write_select[source]) begin
            written = written | source_rsp[source];
          end
        end
      end

      if (index == RSP_DEPTH) begin : g_spill
        assign stay[index] = written;
      end else begin : g_held
        assign stay[index] = |write_select ? written : slot[index];
      end
    end

    assign pop[port] = head_valid & l1_rsp_ready[port];

    always_ff @(posedge clk) begin
      for (int index = 0; index < RSP_DEPTH; index++) begin
        slot[index] <= pop[port] ? stay[index+1] : stay[index];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count      <= '0;
        head_valid <= 1'b0;
      end else if (pop[port]) begin
        count      <= stay_count - 3'd1;
        head_valid <= stay_count > 3'd1;
      end else begin
        count      <= stay_count;
        head_valid <= stay_count != 3'd0;
      end
    end

    // OUTPUTS
    assign l1_rsp_valid[port]        = head_valid;
    assign l1_rsp_tag[6*port +: 6]   = slot[0].tag;
    assign l1_rsp_ppn[36*port +: 36] = slot[0].ppn;
    assign l1_rsp_perm[4*port +: 4]  = slot[0].perm;
    assign l1_rsp_page_2m[port]      = slot[0].page_2m;
    assign l1_rsp_fault[port]        = slot[0].fault;
    assign occupancy[port]           = count;
  end

endmodule
