"""Bit-accurate reference model of the Trochus-FEC decoder slice."""
