"""Bit-exact and float64 models of the kinabalu line-extraction core."""
