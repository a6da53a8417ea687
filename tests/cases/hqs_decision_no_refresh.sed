# Slice whose refresh slot never comes: the timer's end no longer raises a refresh
s/else if (refresh_timer == 16'hffff) begin/else if (1'b0) begin/
