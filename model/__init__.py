"""Bit-exact model of the dursey-ofdm datapath and the reference host."""
