# Lane clock gate enable stuck at 1
s/\.enable    (beat | result_due | result_clear | reset),/.enable    (1'b1),/
