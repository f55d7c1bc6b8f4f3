# Murphi models of the host protocol
PROTOCOL_WORK ?= /var/cache/dursey-ofdm/work/protocol

.PHONY: rumur-install
rumur-install:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null 2>&1 || { echo "rumur is not available" >&2; exit 1; }
