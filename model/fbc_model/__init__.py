"""Bit-exact reference model of feldspar-fbc."""
