// ==============================================================================
// synchronizer_jitter.sv : synchronizer model with random crossing delay
// ==============================================================================

`timescale 1ps/1ps

// Stands in for the two-flop synchronizer in the ring crossing unit test only.
// Every change of an input bit reaches the first stage after a random number
// of extra destination cycles, chosen per bit and per change, so bits of one
// bus and bits of different synchronizers can show a change on different
// edges. A bit's own changes keep their order.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Path difference between crossing bits, one core period, in ps
  localparam longint PATH_DIFFERENCE = 833;

  // Changes on their way to the first stage, per bit
  localparam int     SLOTS           = 8;

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] taken;
  logic [WIDTH-1:0] previous;
  longint           change_time   [WIDTH];
  bit               pending_value [WIDTH][SLOTS];
  longint           pending_due   [WIDTH][SLOTS];
  int               pending_count [WIDTH];
  longint           edge_count;
  longint           last_edge;
  longint           period;

  // Input change times
  always @(d) begin
    for (int index = 0; index < WIDTH; index++) begin
      if (d[index] !== previous[index]) begin
        change_time[index] = $time;
      end
    end
    previous = d;
  end

  // Extra delay of one change
  // A clock no slower than the path difference can see a change one edge
  // late from the path and one more from a late resolving first stage. On a
  // slower clock only a change younger than the path difference at the edge
  // can be taken one edge late, since the path cannot carry it past the next
  // edge and an older change is stable at the first stage.
  function automatic int extra_cycles(input longint age);
    if ((period != 0) && (period <= PATH_DIFFERENCE)) begin
      return $urandom_range(0, 2);
    end
    if (age < PATH_DIFFERENCE) begin
      return $urandom_range(0, 1);
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (last_edge != 0) begin
      period = $time - last_edge;
    end
    last_edge = $time;

    for (int index = 0; index < WIDTH; index++) begin
      // Change taken into the bit's list
      if (d[index] !== taken[index]) begin
        longint due;
        int     last;
        due  = edge_count + longint'(extra_cycles($time - change_time[index]));
        last = pending_count[index];
        if ((last != 0) && (due < pending_due[index][last - 1])) begin
          due = pending_due[index][last - 1];
        end
        if (last == SLOTS) begin
          $fatal(1, "synchronizer model: more than %0d changes on their way", SLOTS);
        end
        pending_value[index][last] = d[index];
        pending_due[index][last]   = due;
        pending_count[index]       = last + 1;
        taken[index]               = d[index];
      end

      // Changes due at this edge
      while ((pending_count[index] != 0) && (pending_due[index][0] <= edge_count)) begin
        arrived[index] = pending_value[index][0];
        for (int slot = 1; slot < SLOTS; slot++) begin
          pending_value[index][slot - 1] = pending_value[index][slot];
          pending_due[index][slot - 1]   = pending_due[index][slot];
        end
        pending_count[index]--;
      end
    end

    first_stage <= arrived;
    q           <= first_stage;
  end

endmodule
