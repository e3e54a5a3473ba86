`verilator_config

// The bench files are left out of the trace, because tracing the bench's own
// variables stops version 5.046 with an internal error (V3Localize). The
// package is left out too, since OpenSTA reads only one top scope of a SAIF.
tracing_off -file "tb/*"
tracing_off -file "rtl/mud_pkg.sv"
