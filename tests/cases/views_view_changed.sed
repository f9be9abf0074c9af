# deliberate test bug: the first pin capacitance of the view is 10 pF larger
0,/ capacitance : [0-9]/s/ capacitance : \([0-9]\)/ capacitance : 1\1/
