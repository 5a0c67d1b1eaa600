// Scan shift count of a chain

// Count the shift clocks from the clock edges in shift order. A bit forced
// at 1/8 of the period is taken by a falling-edge flop half a period later
// and by a rising-edge flop at the end of the period. In half periods from
// the force, the first flop takes one (falling) or two (rising). Each
// further flop adds two, or one where the edge steps from falling to
// rising, or three where it steps from rising to falling, because the
// lockup latch there holds the bit through the high phase. scan_out is
// strobed at 7/8, in the period of the last capture, so the count is the
// whole periods: the flop count, or one fewer when the first flop is a
// falling-edge one. The header names each clock once, which can hide a
// later return to an edge, but that moves the sum by half a period at most
// and never changes the whole periods.
// The clocks come from the chain list header, for example "tck falling, clk".
// A header that cannot be read gives -1 and a reason.
function automatic int chain_shift_count(int length, string clocks_text, output string problem);
  string domains [$];
  string domain;
  bit    falling;
  bit    previous;
  int    halves;
  problem = "";
  domain = "";
  for (int position = 0; position <= clocks_text.len(); position++) begin
    if (position == clocks_text.len() || clocks_text[position] == ",") begin
      domains.push_back(domain);
      domain = "";
    end else if (!(clocks_text[position] == " " && domain.len() == 0)) begin
      domain = {domain, string'(clocks_text[position])};
    end
  end
  halves = 0;
  foreach (domains[index]) begin
    falling = 1'b0;
    if (domains[index].len() == 0) begin
      problem = $sformatf("empty clock in '%s'", clocks_text);
      return -1;
    end
    for (int position = 0; position < domains[index].len(); position++)
      if (domains[index][position] == " ") begin
        if (domains[index].substr(position, domains[index].len() - 1) != " falling") begin
          problem = $sformatf("clock '%s' is neither a port name nor a port name with 'falling'", domains[index]);
          return -1;
        end
        falling = 1'b1;
        break;
      end
    if (index == 0)
      halves = (falling ? 1 : 2) + 2 * (length - 1);
    else if (previous && !falling)
      halves--;
    else if (!previous && falling)
      halves++;
    previous = falling;
  end
  return halves / 2;
endfunction
