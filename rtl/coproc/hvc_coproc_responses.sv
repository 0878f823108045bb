// ============================================================================
// hvc_coproc_responses.sv
// Held responses per engine in grant order
// ============================================================================

module hvc_coproc_responses
    import hvc_coproc_pkg::*;
(
    input  logic                  clock,
    input  logic                  reset,
    input  logic [3:0]            engine_enable,

    // Entry at the end of MV, its data one cycle later
    input  logic                  write,
    input  logic [1:0]            write_engine,
    input  logic [2:0]            write_thread,
    input  logic                  fill,
    input  logic [1:0]            fill_engine,
    input  logic [31:0]           fill_word,

    output logic [3:0]            response_valid,
    output logic [3:0][2:0]       response_thread,
    output logic [3:0][31:0]      response_data,
    output logic [3:0]            taken
);

    // A responding request keeps its thread busy until its response is
    // taken, so an engine never has more than eight entries.
    for (genvar e = 0; e < ENGINES; e++) begin : engine

        logic [2:0]  thread_memory [RESPONSES];
        logic [31:0] data_memory [RESPONSES];
        logic [2:0]  write_pointer;
        logic [2:0]  fill_pointer;
        logic [2:0]  read_pointer;
        logic [3:0]  count;
        logic        push;
        logic        filling;

        assign push     = write && write_engine == 2'(e);
        assign filling  = fill && fill_engine == 2'(e);
        assign taken[e] = response_valid[e] && engine_enable[e];

        always_ff @(posedge clock) begin
            if (push)
                thread_memory[write_pointer] <= write_thread;
            if (filling)
                data_memory[fill_pointer] <= fill_word;
        end

        always_ff @(posedge clock)
            if (reset) begin
                write_pointer <= '0;
                read_pointer  <= '0;
                count         <= '0;
            end else begin
                write_pointer <= write_pointer + 3'(push);
                read_pointer  <= read_pointer + 3'(taken[e]);
                count         <= count + 4'(push) - 4'(taken[e]);
            end

        always_ff @(posedge clock)
            fill_pointer <= write_pointer;

        // The entry being filled is shown straight from its data.
        assign response_valid[e]  = count != '0;
        assign response_thread[e] = thread_memory[read_pointer];
        assign response_data[e]   = filling && fill_pointer == read_pointer ? fill_word : data_memory[read_pointer];

    end

endmodule
