# Release manifest of the ECO case
# file, size in bytes, SHA-256
eco_case/eco_case.def 1464 6c2e5952e9757a6cb57cd46977a8d3b16536eb9ff7789e6783fb3e95bf0c08d7
