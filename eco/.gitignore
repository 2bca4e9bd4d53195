design.json
