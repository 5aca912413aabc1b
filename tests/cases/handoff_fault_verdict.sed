# the top's sign-off ended OPEN, with its misses on the pending list
s/"verdict": "PASS"/"verdict": "OPEN"/
