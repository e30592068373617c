# Scan shift simulation of the final netlists
