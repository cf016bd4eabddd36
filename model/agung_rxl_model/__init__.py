"""Reference model of the Agung-RXL link receive layer."""
