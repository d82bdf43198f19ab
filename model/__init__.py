# Reference model of the interleaver
