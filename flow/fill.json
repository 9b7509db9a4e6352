{
    "layers" : {
        "Metal1" : {
            "layer": 8,
            "datatype": 0,
            "name": "Metal1",
            "space_to_outline": 0,
            "non-opc": {
                "datatype":             22,
                "width":                [5, 4, 4, 3, 2.4, 3, 2, 3, 1.6, 1.6, 2, 1.1, 1.1, 2, 1.1, 1.6, 1.5, 1.1, 1.1, 1.1],
                "height":               [5, 5, 4, 5, 5, 4, 5, 3, 5, 4, 3, 5, 4, 2, 3, 2, 1.5, 2, 1.5, 1.1],
                "space_to_fill":        0.6,
                "space_to_non_fill":    1.0
            }
        },

        "Metal2" : {
            "layer": 10,
            "datatype": 0,
            "name": "Metal2",
            "space_to_outline": 0,
            "non-opc": {
                "datatype":             22,
                "width":                [5, 4.5, 4.5, 4, 4, 3.5, 4, 3.5, 3, 3.5, 2.7, 3, 3.5, 2.7, 2.4, 3, 2.7, 2.4, 3, 2, 2.4, 2.7, 2, 3, 2.4, 2.7, 1.6, 2, 1.6, 2.4, 1.4, 2, 1.6, 1.4, 2, 2.4, 1.6, 1.4, 1.1, 2, 1.1, 1.4, 1.6, 1.1, 1.4, 1.6, 2, 1.1, 1.4, 1.1, 1.6, 1.6, 1.4, 1.1, 1.4, 1.1, 1.4, 1.1, 1.1, 1.1, 1.1],
                "height":               [5, 5, 4.5, 5, 4.5, 5, 4, 4.5, 5, 4, 5, 4.5, 3.5, 4.5, 5, 4, 4, 4.5, 3.5, 5, 4, 3.5, 4.5, 3, 3.5, 3, 5, 4, 4.5, 3, 5, 3.5, 4, 4.5, 3, 2.5, 3.5, 4, 5, 2.5, 4.5, 3.5, 3, 4, 3, 2.5, 2, 3.5, 2.5, 3, 2, 1.75, 2, 2.5, 1.75, 2, 1.5, 1.75, 1.5, 1.25, 1.1],
                "space_to_fill":        0.44,
                "space_to_non_fill":    0.45
            }
        },

        "Metal3" : {
            "layer": 30,
            "datatype": 0,
            "name": "Metal3",
            "space_to_outline": 0,
            "non-opc": {
                "datatype":             22,
                "width":                [5, 4.5, 4.5, 4, 4, 3.5, 4, 3.5, 3, 3.5, 2.7, 3, 3.5, 2.7, 2.4, 3, 2.7, 2.4, 3, 2, 2.4, 2.7, 2, 3, 2.4, 2.7, 1.6, 2, 1.6, 2.4, 1.4, 2, 1.6, 1.4, 2, 2.4, 1.6, 1.4, 1.1, 2, 1.1, 1.4, 1.6, 1.1, 1.4, 1.6, 2, 1.1, 1.4, 1.1, 1.6, 1.6, 1.4, 1.1, 1.4, 1.1, 1.4, 1.1, 1.1, 1.1, 1.1],
                "height":               [5, 5, 4.5, 5, 4.5, 5, 4, 4.5, 5, 4, 5, 4.5, 3.5, 4.5, 5, 4, 4, 4.5, 3.5, 5, 4, 3.5, 4.5, 3, 3.5, 3, 5, 4, 4.5, 3, 5, 3.5, 4, 4.5, 3, 2.5, 3.5, 4, 5, 2.5, 4.5, 3.5, 3, 4, 3, 2.5, 2, 3.5, 2.5, 3, 2, 1.75, 2, 2.5, 1.75, 2, 1.5, 1.75, 1.5, 1.25, 1.1],
                "space_to_fill":        0.44,
                "space_to_non_fill":    0.5
            }
        },

        "Metal4" : {
            "layer": 50,
            "datatype": 0,
            "name": "Metal4",
            "space_to_outline": 0,
            "non-opc": {
                "datatype":             22,
                "width":                [5, 4, 4, 3, 2.4, 3, 2, 3, 1.6, 1.6, 2, 1.1, 1.1, 2, 1.1, 1.6, 1.5, 1.1, 1.1, 1.1],
                "height":               [5, 5, 4, 5, 5, 4, 5, 3, 5, 4, 3, 5, 4, 2, 3, 2, 1.5, 2, 1.5, 1.1],
                "space_to_fill":        0.6,
                "space_to_non_fill":    1.0
            }
        },

        "Metal5" : {
            "layer": 67,
            "datatype": 0,
            "name": "Metal5",
            "space_to_outline": 0,
            "non-opc": {
                "datatype":             22,
                "width":                [5, 4, 4, 3, 2.4, 3, 2, 3, 1.6, 1.6, 2, 1.1, 1.1, 2, 1.1, 1.6, 1.5, 1.1, 1.1, 1.1],
                "height":               [5, 5, 4, 5, 5, 4, 5, 3, 5, 4, 3, 5, 4, 2, 3, 2, 1.5, 2, 1.5, 1.1],
                "space_to_fill":        1.0,
                "space_to_non_fill":    1.0
            }
        },

        "TopMetal1" : {
            "layer": 126,
            "datatype": 0,
            "name": "TopMetal1",
            "space_to_outline": 0,
            "non-opc": {
                "datatype":             22,
                "width":                [10, 5, 5],
                "height":               [10, 10, 5],
                "space_to_fill":        3.5,
                "space_to_non_fill":    3.5
            }
        },

        "TopMetal2" : {
            "layer": 134,
            "datatype": 0,
            "name": "TopMetal2",
            "space_to_outline": 0,
            "non-opc": {
                "datatype":             22,
                "width":                [10, 5, 5],
                "height":               [10, 10, 5],
                "space_to_fill":        5.0,
                "space_to_non_fill":    3.5
            }
        }
    },
    "outline" : {
        "layer": 39,
        "datatype": 4
    }
}
