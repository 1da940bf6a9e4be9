`verilator_config
// The crossing cells of rtl/lib take a domain reset as an asynchronous
// assertion, while the logic of the domain resets synchronously on the same
// net. Both uses are intended.
lint_off -rule SYNCASYNCNET -file "*rtl/host/host_port.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/lib/reset_copy.sv"
