# deliberate test bug: the first met5 strap segment carries 50 mA
0,/^met5,[^,]*,[^,]*,met5,/s/^\(met5,[^,]*,[^,]*,met5,[^,]*,[^,]*\),.*$/\1,5.000e-02/
