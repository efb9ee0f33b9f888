// AND gate model that reads an unknown input as 0

module ANDOPTIMISTIC_ASAP7_75t_L (Y, A, B);
	output Y;
	input A, B;
	reg Y;

	always @(*) begin
		if (A)
			Y = B;
		else
			Y = 1'b0;
	end
endmodule
