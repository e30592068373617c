# Flat timing across the levels and clock arrival over both levels
