# Correlation of the estimates with extraction and sign-off
