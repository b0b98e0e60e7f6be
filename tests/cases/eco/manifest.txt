# Release manifest of the ECO case
# file, size in bytes, SHA-256
eco_case/eco_case.def 1649 a221ce546ac18259cf7844587277dd4410315e6835f2e531191381d92a386a23
